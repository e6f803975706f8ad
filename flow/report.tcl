# Stage reports

proc report_stage {prefix} {
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

    # Worst and total negative setup slack per clock, and over the bounded crossings
    set file [open $prefix.timing.txt w]
    set line [format "%-10s %10s %12s %8s" group wns_ps tns_ps failing]
    puts $file $line
    puts $line
    foreach clock [concat $clocks [list "path delay"]] {
        set worst [find_timing_paths -path_group [list $clock] -group_path_count 1 -path_delay max]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
        set failing [find_timing_paths -path_group [list $clock] -group_path_count 100000 -endpoint_path_count 1 \
            -path_delay max -slack_max 0]
        set tns 0.0
        foreach path $failing {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set line [format "%-10s %10.1f %12.1f %8d" [string map {"path delay" crossings} $clock] $wns $tns \
            [llength $failing]]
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
