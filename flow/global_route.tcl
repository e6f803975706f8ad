# Global routing of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the design with its clock trees
read_corners
read_stage $out/4_cts.odb propagated
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid
# The route must close without overflow: a congested result stops here, before detailed routing.
global_route -verbose -congestion_report_file $out/5_groute.congestion.rpt

# Repair timing on the routed estimates, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# Report and save
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl
report_stage $out/5_groute
report_clock_trees $out/5_groute
write_db $out/5_groute.odb
write_def $out/5_groute.def
