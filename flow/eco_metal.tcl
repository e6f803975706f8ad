# Metal-only ECO of foulard_hdm

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
set out $::env(OUT_DIR)
set release $::env(RELEASE_DIR)
set base_db [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "$out/7_final.odb"}]
file mkdir $release

# Read the signed base layout at both corners with the functional constraints
read_corners
read_stage $base_db propagated
set block [ord::get_db_block]

# Note each cell's master, place and status
foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set base_count [array size placed]
puts "eco_metal: base $base_db, $base_count instances"

# Read the edit list
set edits {}
set file [open $::env(EDITS) r]
set number 0
set arity [dict create net 2 disconnect 3 connect 4 use 4]
while {[gets $file line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    set verb [lindex $fields 0]
    if {![dict exists $arity $verb] || [llength $fields] != [dict get $arity $verb]} {
        error "eco_metal: $::env(EDITS) line $number is not an edit: $line"
    }
    lappend edits [list $number {*}$fields]
}
close $file
puts "eco_metal: [llength $edits] edits from $::env(EDITS)"

# Find a pin of the edit list, or stop
proc edit_pin {block number inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_metal: line $number: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_metal: line $number: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# Lift dont_touch from the spares and tie nets that the edits touch
# Placement marks the spare gates and their tie nets so that no repair takes them. The mark is set again once the
# edits are made, so that the saved layout keeps it.
set untouched {}
foreach edit $edits {
    lassign $edit number verb inst_name pin_name
    if {$verb ni {disconnect connect}} continue
    set iterm [edit_pin $block $number $inst_name $pin_name]
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend untouched $inst
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
    }
}

# Apply the edits, with global routing held to M2 to M4
set eco_layers M2-M4
set_routing_layers -signal $eco_layers -clock $eco_layers
global_route -start_incremental
set touched {}
set rewired {}
set used {}
foreach edit $edits {
    lassign $edit number verb first second third
    switch $verb {
        net {
            if {[$block findNet $first] ne "NULL"} {
                error "eco_metal: line $number: net $first exists already"
            }
            dict set touched $first [odb::dbNet_create $block $first]
            dict set rewired $first 1
        }
        disconnect {
            set iterm [edit_pin $block $number $first $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco_metal: line $number: $first/$second is on no net"
            }
            dict set touched [$net getName] $net
            dict set rewired [$net getName] 1
            $iterm disconnect
        }
        connect {
            set iterm [edit_pin $block $number $first $second]
            if {[$iterm getNet] ne "NULL"} {
                error "eco_metal: line $number: $first/$second is still on [[$iterm getNet] getName]"
            }
            set net [$block findNet $third]
            if {$net eq "NULL"} {
                error "eco_metal: line $number: no net $third"
            }
            $iterm connect $net
            dict set touched $third $net
        }
        use {
            if {[$block findInst $first] eq "NULL" || ![string match "spare_${second}_*" $first]} {
                error "eco_metal: line $number: $first is no spare of cluster $second"
            }
            dict set used $first [list $second $third]
        }
    }
}
foreach object $untouched {
    $object setDoNotTouch 1
}

# Check that each changed net has one driver
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set drivers 0
    set pins 0
    foreach iterm [$net getITerms] {
        incr pins
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    foreach bterm [$net getBTerms] {
        incr pins
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$pins && $drivers != 1} {
        error "eco_metal: net $name has $drivers drivers on $pins pins"
    }
}

# List the routing layers of a net's wire
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
            $op == $odb::dbWireDecoder_SHORT} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}
set upper_layers {M5 M6 M7 M8 M9}
proc above_m4 {net} {
    global upper_layers
    foreach layer [wire_layers $net] {
        if {$layer in $upper_layers} {
            return 1
        }
    }
    return 0
}

# Take off the tie nets that have lost every load, leaving the tie's output open like a spare's
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[$net getITermCount] == 1 && ![$net getBTermCount] && [[lindex [$net getITerms] 0] isOutputSignal]} {
        puts "eco_metal: net $name has no load left and is removed"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        $driver setDoNotTouch $held
        dict unset touched $name
        dict unset rewired $name
    }
}

# Take the wires off every net that has lost a pin, and every new net
# A net of the base that only gains a pin keeps its wire, and the router adds a branch to the new pin, so that its
# shapes on M5 and above stay as they were.
set destroyed 0
dict for {name net} $touched {
    if {![dict exists $rewired $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco_metal: [dict size $touched] nets changed, [dict size $rewired] of them new or rewired, $destroyed wires\
    removed, [dict size $used] spares used"
set file [open $out/8_metal.nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Keep the changed nets on M2 to M4
# The layer range of set_routing_layers alone let them climb to M7. The detailed router's own top layer stays at
# M7, because the router takes up anew every net with wire above its top layer, which at M4 would reroute the whole
# design. A base net with wire above M4 that only gains a pin is left free, since a range would take that wire off,
# and the ECO report lists it.
set held {}
dict for {name net} $touched {
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {![dict exists $rewired $name] && [above_m4 $net]} {
        puts "eco_metal: net $name keeps its wire on [join [lsort [wire_layers $net]] {, }] and gains a branch"
        continue
    }
    lappend held [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}
route_on_layers $held $eco_layers
puts "eco_metal: [llength $held] nets held to $eco_layers"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $out/8_metal.drc.rpt -top_routing_layer M7

# Check antennas, and bridge and route again what breaks the rules
# No cell may be added, so bridges are the only repair.
set antennas [check_antennas]
if {$antennas} {
    repair_antennas -jumper_only
    detailed_route -output_drc $out/8_metal.drc.rpt -top_routing_layer M7
    set antennas [check_antennas]
}

# Fill the rows again, which must add nothing since no cell has moved
filler_placement $filler_cells
global_connect
check_placement

# Check every cell against the base: none added, removed, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![info exists placed($name)]} {
        lappend changed "$name added"
    } elseif {$placed($name) ne $now} {
        lappend changed "$name changed from $placed($name) to $now"
    }
    unset -nocomplain placed($name)
}
foreach name [array names placed] {
    lappend changed "$name removed"
}
foreach line [lrange $changed 0 19] {
    puts "eco_metal: $line"
}
if {[llength $changed]} {
    error "eco_metal: [llength $changed] cells differ from the base"
}
puts "eco_metal: $base_count instances, each as in the base"

# Check the layout and save it
report_layout_checks $out/8_metal $out/8_metal.drc.rpt $antennas
write_db $release/8_metal.odb
write_def $release/foulard_hdm.def
write_verilog $release/foulard_hdm.v
