# Placement of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the stitched design
foreach lib $slow_libs {
    read_liberty $lib
}
read_stage $out/2_scan.odb ideal
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches
# scan_en is held by case analysis in the functional constraints, which port buffering passes over, so it gets its
# buffer by hand. scan_mode reaches no cell and needs none.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port -net_name scan_en_tree

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Repair slew, load and fanout
# scan_en is held by case analysis in the functional constraints, so its net is buffered on request.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage $out/3_place
write_db $out/3_place.odb
write_def $out/3_place.def
