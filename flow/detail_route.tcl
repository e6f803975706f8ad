# Detailed routing of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the globally routed design
read_corners
read_stage $out/5_groute.odb propagated
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the tracks
# The M7 obstructions over the bands hold the router out of them.
detailed_route -output_drc $out/6_droute.drc.rpt -top_routing_layer M7

# Repair what the extracted wires show, and route the repairs
repair_routed_timing -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out/6_droute.drc.rpt -top_routing_layer M7]

# Check antennas, and bridge and route again what breaks the rules
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/6_droute.drc.rpt -top_routing_layer M7
    set antennas [check_antennas]
}

# Check the layout and save it
# The database is written before extraction, which drops the router's patches.
global_connect
source [file dirname [info script]]/report.tcl
report_layout_checks $out/6_droute $out/6_droute.drc.rpt $antennas
write_db $out/6_droute.odb
write_def $out/6_droute.def

# Time on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $out/6_droute
report_clock_trees $out/6_droute
