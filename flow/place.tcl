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

# Make the ADC inputs' port buffers delay cells
# In the shift mode the ADC data is timed from the mean clock arrival with no minimum delay, so capture registers
# clocked late would see it too early. A slow port buffer holds hold there with no added cell on the lane's path,
# and it moves the lane's capture spread towards the middle of its window. It is kept from the optimizer.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $adc_port_buffer]
foreach bterm [$block getBTerms] {
    if {![string match adc*_data* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        $inst swapMaster $delay_master
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Add the spare cells where the logic is
source [file dirname [info script]]/spares.tcl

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
