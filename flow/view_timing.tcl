# Port timing of the hand-off views

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set form $::env(FORM)
set handoff $::env(HANDOFF)
set suffix [dict get {slow ss fast ff} $corner]

# Refuse any file that the hand-off constraints might source, so that they are seen to stand alone
# The project's own constraints may source the sign-off helper, to compare their port budgets with the hand-off's.
set helper [expr {[info exists ::env(HELPER)] ? $::env(HELPER) : ""}]
rename source ::view_timing::source_file
proc source {args} {
    if {$::helper ne "" && [lindex $args end] eq $::helper} {
        return [uplevel 1 [list ::view_timing::source_file {*}$args]]
    }
    error "view_timing: the constraints source [lindex $args end]"
}

# Read the kit's cells and macros at one corner
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}

# Read the block either flat, with its netlist and parasitics, or as the Liberty cell of one mode inside a wrapper
# with the block's own ports
set netlist $handoff/foulard_hdm.v
if {$form eq "flat"} {
    read_verilog $netlist
    link_design foulard_hdm
    read_spef $handoff/foulard_hdm_$suffix.spef
} else {
    read_liberty $::env(VIEW)
    set file [open $netlist]
    set header {}
    while {[gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\M} $line]} {
        append header $line \n
    }
    close $file
    set ports {}
    set declarations {}
    foreach {all direction range name} [regexp -all -inline {\m(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $header] {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    }
    if {![llength $ports]} {
        error "view_timing: no ports in the header of $netlist"
    }
    set wrapper $::env(OUT_DIR)/foulard_hdm_box.v
    set file [open $wrapper w]
    puts $file "module foulard_hdm_box ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  foulard_hdm u_block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design foulard_hdm_box
}

# Read the stand-alone constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$helper eq "" && ([info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne "")} {
    error "view_timing: the constraints defined the sign-off helper"
}

# Take the derates off the block's own cell, whose arcs hold them already
if {$form eq "box"} {
    set_timing_derate -early -cell_delay 1.0 [get_lib_cells */foulard_hdm]
    set_timing_derate -late -cell_delay 1.0 [get_lib_cells */foulard_hdm]
}

# Worst slack and arrival of each port's paths, setup and hold, for each clock of the registers at the other end
# Inputs are searched one pin at a time, with the worst path to each endpoint, which gives each pin's exact worst
# path. A search over a whole bus with a few paths to each endpoint misses a bit whose worst path is not among the
# bus's worst paths to that register: that read the setup slack of two ring_in_flit bits about 12 ps better than their exact figures. Each search frees
# the paths of the one before, so every search is read before the next.
set groups {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
        dict lappend groups [get_full_name $port] $port
    }
}
set worst {}
proc keep_path {path port arrival clock} {
    set slack [get_property $path slack]
    set check $::check
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    if {[dict exists $::worst $port $check $clock] && [lindex [dict get $::worst $port $check $clock] 0] <= $slack} {
        return
    }
    dict set ::worst $port $check $clock [list $slack $arrival [get_full_name [get_property $path endpoint]]]
}
foreach delay {max min} {
    set check [dict get {max setup min hold} $delay]
    dict for {name ports} $groups {
        foreach path [find_timing_paths -from $ports -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1] {
            set points [get_property $path points]
            set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            keep_path $path [get_full_name [get_property [lindex $points 0] pin]] $arrival \
                [get_property $path endpoint_clock]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1] {
        set points [get_property $path points]
        keep_path $path [get_full_name [get_property $path endpoint]] [get_property [lindex $points end] arrival] \
            [get_property $path startpoint_clock]
    }
}
set out [open $::env(OUT_DIR)/ports.tsv w]
puts $out [join {port direction check clock slack_ps arrival_ps endpoint} \t]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    set direction [get_property [get_ports $port] direction]
    foreach check {setup hold} {
        if {![dict exists $worst $port $check]} {
            puts $out [join [list $port $direction $check none none none none] \t]
            continue
        }
        foreach clock [lsort [dict keys [dict get $worst $port $check]]] {
            lassign [dict get $worst $port $check $clock] slack arrival endpoint
            puts $out [join [list $port $direction $check $clock [format %.2f $slack] [format %.2f $arrival] \
                                 $endpoint] \t]
        }
    }
}
close $out

# Clock tree delays of every clock, from the pins that its port drives to the register clock pins
set out [open $::env(OUT_DIR)/clocks.tsv w]
puts $out [join {clock port_slew_ps earliest_ps latest_ps} \t]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set loads [get_pins -of_objects [get_nets [get_full_name [get_property $clock sources]]] -filter "direction == input"]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max_rise }]]
    set earliest ""
    set latest ""
    if {$form eq "flat"} {
        set start_early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_min_rise }]]
        set start_late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
        set early [lmap pin [all_registers -clock $clock -rise_clock $clock -clock_pins] { get_property $pin arrival_min_rise }]
        set late [lmap pin [all_registers -clock $clock -rise_clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
        if {![llength $early]} {
            error "view_timing: $name reaches no register"
        }
        set earliest [format %.2f [expr {[tcl::mathfunc::min {*}$early] - $start_early}]]
        set latest [format %.2f [expr {[tcl::mathfunc::max {*}$late] - $start_late}]]
    }
    puts $out [join [list $name [format %.2f $slew] $earliest $latest] \t]
}
close $out
puts "view_timing: $form view at $corner written to $::env(OUT_DIR)"
