# Clock tree report

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(REPORT_DIR)
set insertion_limit $::env(CORE_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# Read the patched design at both corners with the functional constraints
read_corners
read_stage $::env(REPORT_DB) propagated
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Clock pins of the registers and macros of a clock, each with a flag that marks a macro
proc clock_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] [list $pin 0]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -quiet "[$inst getName]/*"] {
            if {[get_property $pin is_register_clock] && $clock in [lmap c [get_property $pin clocks] { get_name $c }]} {
                dict set sinks [get_full_name $pin] [list $pin 1]
            }
        }
    }
    dict values $sinks
}

# Instance that drives the net on a pin, or empty at a port
proc driving_instance {pin} {
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            return [get_property $candidate instance]
        }
    }
    return ""
}

# Leaf driver and trunk tap of a clock sink
# The walk goes up through each driver's clocked input. The tap is the nearest trunk buffer (clock_trunk_*) above
# the sink, and is "-" for a tree without one.
proc clock_branch {pin} {
    set leaf ""
    set tap "-"
    set current $pin
    for {set level 0} {$level < 64} {incr level} {
        set inst [driving_instance $current]
        if {$inst eq ""} break
        set name [get_full_name $inst]
        if {$leaf eq ""} {
            set leaf $name
        }
        if {[string match clock_trunk_* $name]} {
            set tap [string range $name [string length clock_trunk_] end]
            break
        }
        set current ""
        foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            if {[llength [get_property $input clocks]]} {
                set current $input
            }
        }
        if {$current eq ""} break
    }
    list $tap [expr {$leaf eq "" ? "-" : $leaf}]
}

set report [open $out/clock_report.txt w]
puts $report "Clock trees of $::env(REPORT_DB), written by flow/clock_report.tcl"
puts $report "Late arrival of the rising edge at each register and macro clock pin, extracted parasitics, derates included"
puts $report ""
set line [format "%-8s %-10s %6s %7s %12s %12s %12s %8s  %s" corner clock sinks macros earliest_ps latest_ps mean_ps \
    skew_ps check]
puts $report $line
puts $line

# Measure every clock at every corner
set failures {}
set ends {}
set expected {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}
foreach clock $expected {
    if {![llength [get_clocks -quiet $clock]]} {
        lappend failures "clock $clock is not defined"
    }
}

# Find register clock pins that no clock reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        if {$unclocked < 10} {
            puts "unclocked: [get_full_name $pin]"
        }
        incr unclocked
    }
}
if {$unclocked} {
    lappend failures "$unclocked register clock pins carry no clock"
}

foreach scene {slow fast} {
    foreach clock $expected {
        if {![llength [get_clocks -quiet $clock]]} continue
        set arrivals {}
        set macros 0
        set missing 0
        foreach {pin macro} [concat {*}[clock_sinks $clock]] {
            set arrival [clock_arrival $pin $clock $scene]
            if {$arrival eq ""} {
                incr missing
                continue
            }
            if {![llength $arrivals] || $arrival < $earliest_arrival} {
                set earliest_arrival $arrival
                set earliest_pin $pin
            }
            if {![llength $arrivals] || $arrival > $latest_arrival} {
                set latest_arrival $arrival
                set latest_pin $pin
            }
            lappend arrivals $arrival
            incr macros $macro
        }
        if {![llength $arrivals]} {
            lappend failures "$clock has no clocked sinks at $scene"
            continue
        }
        if {$missing} {
            lappend failures "$clock: $missing sinks have no arrival at $scene"
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]

        # Check against the limits
        set check "skew <= $skew_limit"
        if {$clock eq "core_clk"} {
            append check ", insertion <= $insertion_limit"
            if {!$macros} {
                lappend failures "core_clk reaches no macro clock pin at $scene"
            }
            if {$latest > $insertion_limit} {
                lappend failures [format "core_clk insertion %.1f ps at %s exceeds %s ps" $latest $scene $insertion_limit]
            }
        }
        if {$clock eq "ring_clk"} {
            set check "no limit"
        } elseif {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps at %s exceeds %s ps" $clock $skew $scene $skew_limit]
        }
        set line [format "%-8s %-10s %6d %7d %12.1f %12.1f %12.1f %8.1f  %s" $scene $clock [llength $arrivals] $macros \
            $earliest $latest $mean $skew $check]
        puts $report $line
        puts $line

        # Note the sinks at both ends with their branches
        foreach end {earliest latest} {
            set pin [set ${end}_pin]
            lappend ends [list $scene $clock $end [set ${end}_arrival] [get_full_name $pin] {*}[clock_branch $pin]]
        }
    }
}

# List the earliest and latest sink of each clock at each corner
puts $report ""
set line [format "%-8s %-10s %-8s %10s  %-8s %-44s %s" corner clock end arrival_ps tap leaf_driver sink]
puts $report $line
puts $line
foreach item $ends {
    lassign $item scene clock end arrival sink tap leaf
    set line [format "%-8s %-10s %-8s %10.1f  %-8s %-44s %s" $scene $clock $end $arrival $tap $leaf $sink]
    puts $report $line
    puts $line
}

# Verdict
exit [report_verdict $report $failures "clock trees" \
    "core_clk insertion <= $insertion_limit ps, skew <= $skew_limit ps at slow and fast"]
