# Hold ECO of foulard_hdm in the shift mode

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/corner_report.tcl
set out $::env(OUT_DIR)

# Read the routed design at both corners with the shift constraints
read_corners
read_stage $out/6_droute.odb propagated
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed design on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $out/7_eco.shift_before
report_corners $out/7_eco.shift_before

# Note each cell's master and place before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Pad each scan pin that misses hold in the shift mode on its own branch
# Scan inputs fed by a register clocked early, and the scan enable and ADC inputs, which are timed from the mean
# clock arrival with no minimum delay, reach registers clocked late too early. A pad goes ahead of the missing scan
# pin alone, so that the other loads of its net, the functional logic among them, keep their timing. An ADC input
# feeds a capture register, a functional path, whose hold the slow port buffer of placement provides. It gets no
# pad, nor does any other functional pin: each is listed instead. The margin covers the sign-off timing, which
# reads a few ps below the flow's and picks the reference register of the port delays anew. On the scan enable that
# choice read one pad's path 8.5 ps below the flow.
set eco_hold_margin 12
set eco_pad_cell BUFx2_ASAP7_75t_L
set eco_rounds 6
set scan_pins {SI SE}
global_route -start_incremental
set pads {}
set functional {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set ends {}
    set slacks {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -scenes $corner -path_delay min -slack_max $eco_hold_margin \
            -group_path_count 100000 -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            dict set ends $name [get_property $path endpoint]
            dict set slacks $name $corner [get_property $path slack]
        }
    }
    if {![dict size $ends]} break

    # Pad scan pins, and note any other pin
    set padded 0
    dict for {name pin} $ends {
        if {[get_property $pin is_port]} {
            if {![string match scan_out* $name]} {
                dict set functional $name [dict get $slacks $name]
                continue
            }
            set pad [insert_buffer -buffer_cell $eco_pad_cell -net [get_nets -of_objects $pin] \
                -buffer_name scan_hold -net_name scan_hold]
        } elseif {[get_property $pin name] in $scan_pins} {
            set pad [insert_buffer -buffer_cell $eco_pad_cell -load_pins [list $pin] -buffer_name scan_hold \
                -net_name scan_hold]
        } else {
            dict set functional $name [dict get $slacks $name]
            continue
        }
        lappend pads [get_full_name $pad]
        incr padded
    }
    puts "eco: round $round, [dict size $ends] ends under $eco_hold_margin ps, $padded padded"
    if {!$padded} break
}
puts "eco: [llength $pads] pads, [dict size $functional] functional pins under the margin, not padded"
dict for {name slack} $functional {
    puts "eco: functional pin $name under $eco_hold_margin ps in shift, slack $slack"
}

# Legalize the new and resized cells around the others, which stay where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net of a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] &&
        $placed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed"

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $out/7_eco.drc.rpt -top_routing_layer M7

# Check antennas, and bridge and route again what breaks the rules
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/7_eco.drc.rpt -top_routing_layer M7
    set antennas [check_antennas]
}

# Check the layout and save it
global_connect
report_layout_checks $out/7_eco $out/7_eco.drc.rpt $antennas
write_db $out/7_eco.odb
write_def $out/7_eco.def

# Time the shift mode again on extracted parasitics
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage $out/7_eco.shift
report_corners $out/7_eco.shift
