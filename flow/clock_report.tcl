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
    }
}

# Verdict
exit [report_verdict $report $failures "clock trees" \
    "core_clk insertion <= $insertion_limit ps, skew <= $skew_limit ps at slow and fast"]
