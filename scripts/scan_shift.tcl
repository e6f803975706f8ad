# Netlist of the placed design

source [file dirname [info script]]/../flow/settings.tcl

# Read the kit and the placed DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

# Write the cells and their connections, taps included
write_verilog $::env(NETLIST)
