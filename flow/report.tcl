# Stage reports

proc report_stage {prefix} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

    # Worst and total negative setup and hold slack per clock, and over the bounded crossings
    set file [open $prefix.timing.txt w]
    set line [format "%-10s %10s %12s %8s %10s %8s" group wns_ps tns_ps failing hold_ps failing]
    puts $file $line
    puts $line
    foreach clock [concat $clocks [list "path delay"]] {
        set row {}
        foreach delay {max min} {
            set worst [find_timing_paths -path_group [list $clock] -group_path_count 1 -path_delay $delay]
            set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
            set failing [find_timing_paths -path_group [list $clock] -group_path_count 100000 \
                -endpoint_path_count 1 -path_delay $delay -slack_max 0]
            set tns 0.0
            foreach path $failing {
                set tns [expr {$tns + [get_property $path slack]}]
            }
            lappend row $wns $tns [llength $failing]
        }
        lassign $row wns tns failing hold hold_tns hold_failing
        set line [format "%-10s %10.1f %12.1f %8d %10.1f %8d" [string map {"path delay" crossings} $clock] $wns $tns \
            $failing $hold $hold_failing]
        puts $file $line
        puts $line
    }
    close $file

    # Worst paths of each clock
    set redirect >
    foreach clock $clocks {
        report_checks -path_group $clock -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
            $redirect $prefix.paths.txt
        set redirect >>
    }

    # Totals, flavours and electrical limits
    report_worst_slack -max > $prefix.summary.txt
    report_tns >> $prefix.summary.txt
    report_design_area >> $prefix.summary.txt
    set total 0
    set fast 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr total
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr fast
        }
    }
    set file [open $prefix.summary.txt a]
    puts $file [format "SLVT instances %d of %d (%.1f%%)" $fast $total [expr {100.0 * $fast / $total}]]
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.summary.txt
}

# Insertion delay and skew of each clock at its registers and macros
proc report_clock_trees {prefix} {
    set file [open $prefix.clocks.txt w]
    set line [format "%-10s %6s %12s %12s %12s %8s" clock sinks earliest_ps latest_ps mean_ps skew_ps]
    puts $file $line
    puts $line
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {![llength $arrivals]} continue
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%-10s %6d %12.1f %12.1f %12.1f %8.1f" $clock [llength $arrivals] $earliest $latest $mean \
            [expr {$latest - $earliest}]]
        puts $file $line
        puts $line
    }
    close $file
}

# Late arrival of the rising clock edge at a pin in one scene, or empty if it has none
proc clock_arrival {pin clock scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $line -> late]} {
            return $late
        }
    }
    return ""
}

# Close a report with its misses and verdict, and return the exit code
proc report_verdict {report failures check rule} {
    puts $report ""
    foreach failure $failures {
        puts $report "miss: $failure"
        puts "miss: $failure"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    puts $report "$verdict $check: $rule"
    puts "$verdict $check"
    close $report
    expr {$verdict eq "PASS" ? 0 : 1}
}

# Counts of what must be zero on a routed layout: illegal macros, open supplies, unrouted nets, router markers
proc report_layout_checks {prefix {drc_report ""} {antennas 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]

    # Macros inside the core, on the manufacturing grid, clear of each other
    set macros {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
            [$box xMin] % $grid || [$box yMin] % $grid} {
            puts "layout check: macro [$inst getName] is off the core or its grid"
            incr illegal
        }
        foreach other $macros {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
                [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                puts "layout check: macro [$inst getName] overlaps another"
                incr illegal
            }
        }
        lappend macros $box
    }

    # Supply pins on their nets
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                if {$open_supplies < 10} {
                    puts "layout check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
                }
                incr open_supplies
            }
        }
    }

    # Signal nets with more than one pin and no wire
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$unrouted < 10} {
                puts "layout check: net [$net getName] has no wire"
            }
            incr unrouted
        }
    }

    # Markers that the router left
    set markers 0
    if {$drc_report ne "" && [file exists $drc_report]} {
        set file [open $drc_report r]
        while {[gets $file line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr markers
            }
        }
        close $file
    }

    set file [open $prefix.checks.txt w]
    foreach {name value} [list illegal_macros $illegal open_supplies $open_supplies unrouted_nets $unrouted \
                              router_markers $markers antenna_violations $antennas] {
        puts $file "$name $value"
        puts "layout check: $name $value"
    }
    close $file
}
