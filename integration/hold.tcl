# Top level hold repair in one mode

source [file dirname [info script]]/settings.tcl
set mode $::env(MODE)
set out $::env(OUT)

# Read the kit and the block's views of the mode at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [dict get $views ${mode}_$corner]
}

# Read the routed top with the constraints of the mode
read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Worst slack of each corner, late and early
proc report_slacks {label} {
    global mode
    foreach corner {slow fast} {
        set slacks {}
        foreach delay {max min} {
            set worst ""
            foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks $worst
        }
        puts [format "top_hold: %s %s, %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner $label {*}$slacks]
    }
}

# Take the wire resistance out of the estimates, or put it back
# The timing sessions time every gate at its total load with no wire delay (see timing.tcl). On the long clock
# wires of the top the two readings differ by tens of ps: before the repair, scan_en met hold at FF by 46 ps with
# wire delay and missed it by 9 ps without, and the ter_word registers did the reverse. The repair runs on both.
proc set_wire_resistance {on} {
    global platform
    if {$on} {
        source $platform/setRC.tcl
        return
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set_layer_rc -layer [$layer getName] -resistance 0
        } elseif {[$layer getType] eq "CUT"} {
            set_layer_rc -via [$layer getName] -resistance 0
        }
    }
}

# Note the cells before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) 1
}

# Repair hold on the estimates with their wires, then as the sessions read them, routing the new cells each time
# Only the ends under the margin are padded. By default the repair also pads ends that meet it narrowly, which on
# the top took the repair's whole buffer allowance (148) for two ends under the margin.
foreach {label resistance} {wires 1 "no wire delay" 0} {
    set_wire_resistance $resistance
    estimate_parasitics -global_routing
    report_slacks "$label, before"
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    detailed_placement
    global_route -end_incremental
    check_placement -verbose
}

# Report both readings after the repair
set_wire_resistance 0
estimate_parasitics -global_routing
report_slacks "no wire delay, after"
set_wire_resistance 1
estimate_parasitics -global_routing
report_slacks "wires, after"

# List the new cells and the pins that they drive
set added 0
foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])]} continue
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getName]
            }
        }
    }
    puts "top_hold: $mode: added [$inst getName] ([[$inst getMaster] getName]), driving [join $loads {, }]"
    incr added
}
puts "top_hold: $mode: $added cells added"

# Save the layout with its estimated parasitics, one SPEF file a corner
estimate_parasitics -global_routing -spef_file $out.spef
write_verilog $out.v
write_def $out.def
write_db $out.odb
