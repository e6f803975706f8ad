# Clock reports on a spoiled database

source [file normalize [file dirname [info script]]/../../flow/settings.tcl]
set delay_cell HB4xp67_ASAP7_75t_L
set chain_length 4

# Read the patched design as the reports do
read_corners
read_stage $::env(REPORT_DB) propagated

# Delay the clock pin of one register by a chain of hold buffers placed on top of it
proc delay_clock {pin label} {
    global delay_cell chain_length
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set location [$inst getLocation]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {double([lindex $location 0]) / $dbu}]
    set y [expr {double([lindex $location 1]) / $dbu}]
    for {set stage 0} {$stage < $chain_length} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name ${label}_$stage -net_name ${label}_net_$stage
    }
    puts "clock_report_bad: $chain_length x $delay_cell ahead of [get_full_name $pin]"
}

# Clock pins of a clock by name, since the register names hold brackets that a pattern would take as a glob
proc clock_pins {clock} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}

# Spoil one core_clk leaf register and one fclk0 capture register
set core_pins [clock_pins core_clk]
delay_clock [dict get $core_pins [lindex [lsort -dictionary [dict keys $core_pins]] 0]] spoil_core_delay
delay_clock [dict get [clock_pins fclk0] {u_lane0.capture_q[0]$_DFF_P_/CLK}] spoil_lane_delay

# Save the spoiled copy
file mkdir [file dirname $::env(SPOILED_DB)]
write_db $::env(SPOILED_DB)
puts "clock_report_bad: wrote $::env(SPOILED_DB)"
