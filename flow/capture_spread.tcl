# Lane capture spread

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
set out $::env(REPORT_DIR)
set spread_min $::env(SPREAD_MIN)
set spread_max $::env(SPREAD_MAX)

# Read the patched design at both corners with the functional constraints
read_corners
read_stage $::env(REPORT_DB) propagated
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set report [open $out/capture_spread.txt w]
puts $report "Lane capture spread of $::env(REPORT_DB), written by flow/capture_spread.tcl"
puts $report "Data delay is the late path from the ADC pin to D, clock delay the late arrival from the fclk port at CK,"
puts $report "both on extracted parasitics with derates, at each corner."
puts $report ""

# Measure every capture register of every lane at every corner
set failures {}
set summary {}
set flops_per_lane 96
foreach lane {0 1 2 3} {
    set clock fclk$lane
    set data_pins [get_pins -quiet "u_lane$lane.capture_q*/D"]
    if {[llength $data_pins] != $flops_per_lane} {
        lappend failures "lane $lane has [llength $data_pins] capture registers, not $flops_per_lane"
    }
    foreach scene {slow fast} {
        puts $report [format "lane %d %s" $lane $scene]
        puts $report [format "  %-36s %-14s %8s %8s %8s" register pin data_ps clock_ps spread_ps]
        set spreads {}
        set rows {}
        set ends [find_timing_paths -from [get_ports "adc${lane}_data*"] -to $data_pins -path_delay max \
            -scenes $scene -group_path_count 1000 -endpoint_path_count 1]
        foreach end $ends {
            set points [get_property $end points]
            set start [get_property [lindex $points 0] pin]
            set start_arrival [get_property [lindex $points 0] arrival]
            set data_arrival [get_property [lindex $points end] arrival]
            set data_pin [get_property $end endpoint]
            set register [get_full_name [get_property $data_pin instance]]
            set clock_pin [get_pins "$register/CLK"]
            set clock_delay [clock_arrival $clock_pin $clock $scene]
            if {$clock_delay eq ""} {
                lappend failures "$register has no $clock arrival at $scene"
                continue
            }
            set data_delay [expr {$data_arrival - $start_arrival}]
            set spread [expr {$data_delay - $clock_delay}]
            lappend spreads $spread
            lappend rows [format "  %-36s %-14s %8.1f %8.1f %8.1f" $register [get_full_name $start] $data_delay \
                $clock_delay $spread]
        }
        foreach row [lsort -dictionary $rows] {
            puts $report $row
        }
        if {[llength $spreads] != $flops_per_lane} {
            lappend failures "lane $lane at $scene has [llength $spreads] timed capture paths, not $flops_per_lane"
        }
        if {![llength $spreads]} continue
        set low [tcl::mathfunc::min {*}$spreads]
        set high [tcl::mathfunc::max {*}$spreads]
        set mean [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}]
        if {$low < $spread_min || $high > $spread_max} {
            lappend failures [format "lane %d at %s spreads %.1f to %.1f ps, outside %s to %s ps" $lane $scene $low $high \
                $spread_min $spread_max]
        }
        lappend summary [format "%-6d %-8s %6d %8.1f %8.1f %8.1f" $lane $scene [llength $spreads] $low $high $mean]
        puts $report ""
    }
}

# Summary per lane
set line [format "%-6s %-8s %6s %8s %8s %8s" lane corner flops min_ps max_ps mean_ps]
puts $report $line
puts $line
foreach line $summary {
    puts $report $line
    puts $line
}

# Verdict
exit [report_verdict $report $failures "capture spread" "every lane within $spread_min to $spread_max ps at slow and fast"]
