# Top level timing of one mode at one corner

source [file dirname [info script]]/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set view [dict get $views ${mode}_$corner]

# Read the kit and the block's view, then the placed top with its parasitics
if {![file exists $view]} {
    error "top_timing: the view $view is missing"
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $view
read_verilog $::env(NETLIST)
link_design foulard_top
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Time the gates at their total load
# The default calculator reads an output arc at the effective load of the wire behind it, below the total load that
# the report shows, so the block's output arcs could not be looked up from the report alone.
set_delay_calculator lumped_cap

# Report every path into and out of the block, rise and fall, with the slews and loads that its arcs read
set block_inputs [get_pins -of_objects [get_cells u_block] -filter "direction == input"]
set block_outputs [get_pins -of_objects [get_cells u_block] -filter "direction == output"]
set options {-group_path_count 100000 -endpoint_path_count 8 -format full_clock_expanded -fields {slew cap} \
                 -digits 3}
foreach delay {max min} {
    report_checks -path_delay $delay -to $block_inputs {*}$options > $out/inputs_$delay.rpt
    report_checks -path_delay $delay -through $block_outputs {*}$options > $out/outputs_$delay.rpt
}

# Report the worst setup and hold slack of all paths of the top
foreach delay {max min} {
    report_worst_slack -$delay -digits 3 > $out/worst_$delay.rpt
}

# Record what the session read
set file [open $out/session.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "view $view"
puts $file "sdc $::env(SDC)"
foreach clock [all_clocks] {
    puts $file "clock [get_name $clock] [get_property $clock period]"
}
close $file
puts "top_timing: $mode at $corner, reports in $out"
