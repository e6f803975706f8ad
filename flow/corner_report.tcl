# Slack by corner

# Worst and total negative setup and hold slack at each corner, over every path group
proc report_corners {prefix} {
    set file [open $prefix.corners.txt w]
    set line [format "%-8s %10s %12s %8s %10s %12s %8s" corner setup_ps setup_tns failing hold_ps hold_tns failing]
    puts $file $line
    puts $line
    foreach scene {slow fast} {
        set row {}
        foreach delay {max min} {
            set slacks [lmap path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
                get_property $path slack
            }]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
            set failing [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [get_property $path slack]}]
            }
            lappend row $worst $total [llength $failing]
        }
        set line [format "%-8s %10.1f %12.1f %8d %10.1f %12.1f %8d" $scene {*}$row]
        puts $file $line
        puts $line
    }
    close $file
}
