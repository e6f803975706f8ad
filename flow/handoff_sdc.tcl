# Stand-alone constraints of one mode at one corner

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set corner_name [dict get {slow SS fast FF} $corner]
set sdc $::env(SDC)
set mode $::env(MODE)

# Read the hand-off netlist at one corner with its parasitics
# The port budgets count from clock arrivals that the tree and the wires set, so the wires are read before the
# constraints. The arrivals are taken in the timer that an integrator uses, from the netlist and SPEF handed off,
# because the layout tool's own timer reads them up to 0.6 ps apart at SS.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design foulard_hdm
read_spef $::env(SPEF)
set ::clock_tree_built 1

namespace eval handoff {
    variable base 0
    variable queries {}
    variable calls {}
}

# Write a word or a list of names so that Tcl reads it back unchanged
proc word_text {word} {
    if {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} {
        return $word
    }
    if {[catch {llength $word}] || [lsearch -regexp $word {[\s{}\\"]}] >= 0} {
        error "handoff_sdc: cannot write the word '$word'"
    }
    return "{[join $word { }]}"
}

# Remember the text of each object query, so that its result can be written back as that query
foreach command {get_ports get_clocks get_lib_cells all_clocks all_inputs all_outputs} {
    rename $command ::handoff::query_$command
    proc $command {args} [string map [list @ $command] {
        set result [::handoff::query_@ {*}$args]
        if {$result ne ""} {
            dict set ::handoff::queries $result [join [concat @ [lmap word $args { word_text $word }]]]
        }
        return $result
    }]
}

# Record each constraint that the mode file sets itself, with its source line
# Calls from inside the helper procs stand deeper in the stack and are left out, since the helper only measures.
# Each is applied in its caller's frame, because the timer looks up an exception's source line in the frames above.
set constraint_commands {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_driving_cell
    set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_false_path}
foreach command $constraint_commands {
    rename $command ::handoff::apply_$command
    proc $command {args} [string map [list @ $command] {
        if {[info level] == $::handoff::base + 1} {
            set frame [info frame -1]
            set line [expr {[dict exists $frame line] && [dict exists $frame file] && [dict get $frame file] eq [file normalize $::sdc] ?
                            [dict get $frame line] : 0}]
            lappend ::handoff::calls [list @ $args $line]
        }
        tailcall ::handoff::apply_@ {*}$args
    }]
}

# Refuse a mode file that calls a command this script does not record
set text [split [read [set file [open $sdc]]] \n]
close $file
set plain_tcl {source foreach for if set dict lappend incr expr}
foreach line $text {
    if {![regexp {^\s*([A-Za-z_:]+)} $line -> word] || [string match "#*" [string trim $line]]} continue
    if {$word ni $constraint_commands && $word ni $plain_tcl && $word ne "\}"} {
        error "handoff_sdc: $sdc calls $word, which is not recorded"
    }
}

# Read the mode's constraints as the sign-off does
set ::handoff::base [info level]
set sdc [file normalize $sdc]
source $sdc
if {![llength $::handoff::calls]} {
    error "handoff_sdc: no constraint recorded from $sdc"
}

# Late and early arrival of a clock's rising edge at a register clock pin
proc clock_window {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 3 $pin
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    error "handoff_sdc: no $clock arrival at [get_full_name $pin]"
}

# Comment block that governs a source line: the nearest comment above it, across code but not across a blank line
proc comment_block {line} {
    set index [expr {$line - 2}]
    while {$index >= 0 && [string trim [lindex $::text $index]] ne "" &&
           ![string match "#*" [string trim [lindex $::text $index]]]} {
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match "#*" [string trim [lindex $::text $index]]]} {
        incr index -1
    }
    if {$last < 0 || $index + 1 > $last || $index + 1 == 0} {
        return {}
    }
    list [expr {$index + 1}] $last
}

# Write one argument, as the query that gave it or as a plain word
proc argument_text {word} {
    if {[dict exists $::handoff::queries $word]} {
        return "\[[dict get $::handoff::queries $word]\]"
    }
    word_text $word
}

# Write the constraints in the order read, each port delay resolved against its reference register
set out [open $::env(OUT) w]
puts $out "# Foulard-HDM $mode mode at $corner_name, port delays resolved"
puts $out ""
puts $out "# Written from [file tail $sdc] on the final netlist and its SPEF. Times in ps. A port delay that the mode"
puts $out "# file counts from a register's clock arrival is given here with that arrival at $corner_name added in, so this"
puts $out "# file holds for the $corner_name corner only."
set written {}
set resolved 0
foreach call $::handoff::calls {
    lassign $call command arguments line
    set block [comment_block $line]
    if {[llength $block] && $block ni $written} {
        lappend written $block
        puts $out ""
        puts $out [join [lrange $::text {*}$block] \n]
    }

    # Resolve a reference pin into the delay
    # The timer takes the reference pin's late arrival for a -max delay and its early arrival for a -min delay, for
    # inputs and outputs alike: an input's delay adds it, and an output's delay takes it off.
    set note ""
    if {[set at [lsearch -exact $arguments -reference_pin]] >= 0} {
        set pin [lindex $arguments $at+1]
        set arguments [lreplace $arguments $at $at+1]
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        set side [expr {"-max" in $arguments ? "max" : "min"}]
        lassign [clock_window $pin $clock] early late
        set budget [lindex $arguments [lsearch -exact $arguments -$side]+1]
        set kind [expr {$side eq "max" ? "late" : "early"}]
        set arrival [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_input_delay"} {
            set value [expr {$budget + $arrival}]
            set way after
        } else {
            set value [expr {$budget - $arrival}]
            set way before
        }
        lset arguments [lsearch -exact $arguments -$side]+1 [format %.2f $value]
        set note [format "# %s ps %s the %s %s arrival (%.2f ps) at %s, the register nearest %s's mean latency" \
            $budget $way $corner_name $kind $arrival [get_full_name $pin] $clock]
        incr resolved
    } elseif {$command in {set_input_delay set_output_delay}} {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        set note "# from the $clock edge at its port, with no latency"
    }
    if {$note ne ""} {
        puts $out $note
    }
    puts $out [join [concat $command [lmap word $arguments { argument_text $word }]]]
}
close $out
puts "handoff_sdc: wrote $::env(OUT) with [llength $::handoff::calls] constraints, $resolved port delays resolved"
