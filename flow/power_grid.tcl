# Power grid of foulard_hdm

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps over the logic, mesh above, M9 straps as the block's pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 {*}$m5_strap -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer M6 {*}$m6_strap -extend_to_core_ring

# Put M7 straps only between the reserved bands
# Each stretch of core between bands gets its own run of straps, kept half a micron off the band edges.
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set stretch_left $core_left
set stretches {}
foreach band $bands {
    lappend stretches [list $stretch_left [lindex $band 0]]
    set stretch_left [lindex $band 1]
}
lappend stretches [list $stretch_left $core_right]
set strap_width [dict get $m7_strap -width]
set strap_spacing [dict get $m7_strap -spacing]
set strap_pitch [dict get $m7_strap -pitch]
foreach stretch $stretches {
    lassign $stretch left right
    set pair_width [expr {2 * $strap_width + $strap_spacing}]
    set room [expr {$right - $left - 1.0 - $pair_width}]
    if {$room < 0} continue
    set count [expr {int($room / $strap_pitch) + 1}]
    set spare [expr {$room - ($count - 1) * $strap_pitch}]
    add_pdn_stripe -grid core_grid -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset [expr {$left - $core_left + 0.5 + $spare / 2}] -number_of_straps $count
}

add_pdn_stripe -grid core_grid -layer M8 {*}$mesh_strap
add_pdn_stripe -grid core_grid -layer M9 {*}$mesh_strap

# Join the layers
# The cut pitches keep the V6 and V8 arrays within the deck's spacing. M6 and M8 meet only through M7, so no via
# stack is placed inside a band.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macro_grid -macro -cells [list $bank_macro $buffer_macro] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen
