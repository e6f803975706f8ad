# Final layout of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)
set final $::env(FINAL_DIR)

# Read the routed design
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $out/7_eco.odb

# Fill the rows
filler_placement $filler_cells
global_connect
check_placement

# Write the final layout and netlist
write_db $out/7_final.odb
write_def $final/foulard_hdm.def
write_verilog $final/foulard_hdm.v
