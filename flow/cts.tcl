# Clock trees of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the placed design at both corners
read_corners
read_stage $out/3_place.odb ideal
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $iterms]
    list [micron [expr {$x / $count}]] [micron [expr {$y / $count}]]
}

# Put a buffer of the given master ahead of an instance's input pin, beside it
proc buffer_ahead {inst pin master name} {
    global block
    set input_pin [$inst findITerm $pin]
    set input [$input_pin getNet]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $input_pin disconnect
    $input_pin connect $net
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $buffer
}

# Read the columns back from the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    set left [micron [[$inst getBBox] xMin]]
    set right [micron [[$inst getBBox] xMax]]
    dict set column_edges [format %.2f $left] $right
}
lassign [lsort -real [dict keys $column_edges]] column_a column_b
set column_a_right [dict get $column_edges $column_a]

# Sort the core_clk sinks into taps
# Each tile has a tap for its own registers and clock gates, wherever they lie. Of the other sinks, those west of
# column A go to the front-end taps, those in channel W to the tap of the tile beside them, and those east of
# column B to a tap of their own.
set port_net [[$block findBTerm core_clk] getNet]
set tile_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp {g_tile\\?\[([0-2])\\?\]\.u_tile\.u_bank0_lo\.u_macro$} [$inst getName] -> tile]} {
        lappend tile_rows [micron [[$inst getBBox] yMin]]
    }
}
lassign [lsort -real $tile_rows] - row_1 row_2
set front {}
foreach iterm [$port_net getITerms] {
    lassign [centre_of [list $iterm]] x y
    if {[regexp {^g_tile\\?\[(\d+)\\?\]} [[$iterm getInst] getName] -> tile]} {
        dict lappend taps tile$tile $iterm
    } elseif {$x < $column_a} {
        lappend front [list $y $iterm]
    } elseif {$x < $column_b} {
        dict lappend taps tile[expr {$y < $row_1 ? 0 : $y < $row_2 ? 1 : 2}] $iterm
    } else {
        dict lappend taps east $iterm
    }
}

# Split the front-end strip's sinks into taps of equal size, south to north
set front [lsort -real -index 0 $front]
set share [expr {double([llength $front]) / $front_taps}]
for {set index 0} {$index < [llength $front]} {incr index} {
    dict lappend taps front[expr {int($index / $share)}] [lindex $front $index 1]
}
dict for {tap sinks} $taps {
    puts [format "cts: tap %-7s %5d sinks at %.1f %.1f" $tap [llength $sinks] {*}[centre_of $sinks]]
}

# Draw the trunk from the port to the taps
# The root stands beside the port and feeds the taps east of column B and a hub in channel W. The hub feeds the
# tiles of channel W and a hub in the front-end strip at the height of the port, which feeds the front taps.
set port_y [micron [lindex [[[$block findBTerm core_clk] getBBox] yCenter] 0]]
set core [$block getCoreArea]
set channel_w_x [expr {($column_a_right + $column_b) / 2}]
set front_x [lindex [centre_of [lmap item $front { lindex $item 1 }]] 0]
set nodes [list \
    root  {} [expr {[micron [$core xMax]] - 3.0}] $port_y \
    hub_w root $channel_w_x $port_y \
    hub_f hub_w $front_x $port_y]
dict for {tap sinks} $taps {
    lassign [centre_of $sinks] x y
    set parent [expr {[string match front* $tap] ? "hub_f" : $x < $column_b ? "hub_w" : "root"}]
    lappend nodes $tap $parent $x $y
}

# Place the trunk buffers and wire them
set trunk_master [$db findMaster $trunk_buffer]
foreach {node parent x y} $nodes {
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_$node]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_trunk_${node}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set output($node) $net
    set buffer($node) $inst
}
foreach {node parent x y} $nodes {
    set input [expr {$parent eq "" ? $port_net : $output($parent)}]
    [$buffer($node) findITerm A] connect $input
}
dict for {tap sinks} $taps {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output($tap)
    }
}

# Take the macro clock pins off their gated nets until the register tree stands
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            lappend macro_pins [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Legalize the trunk and keep it as drawn
# The taps' own nets stay free, since the leaf trees are built on them.
detailed_placement
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
proc keep_trunk {inst keep_output} {
    global trunk_layers
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    if {$keep_output} {
        set net [[[$inst findITerm Y] getNet] getName]
        set_dont_touch [get_nets $net]
        assign_ndr -ndr clock_trunk -net $net
        set_net_routing -layers $trunk_layers [get_nets $net]
    }
}
foreach {node parent x y} $nodes {
    keep_trunk $buffer($node) [expr {![dict exists $taps $node]}]
}

# Build each fclk tree in two levels
# A root buffer at the middle of the lane's registers drives leaf buffers, each over a slice of the lane's fence
# from south to north, so that the capture registers see a short and even clock.
foreach lane {0 1 2 3} {
    set port_net [[$block findBTerm fclk$lane] getNet]
    set sinks [lsort -real -index 0 [lmap iterm [$port_net getITerms] {
        list [lindex [centre_of [list $iterm]] 1] $iterm
    }]]
    set leaves [expr {int(ceil([llength $sinks] / double($lane_leaf_sinks)))}]
    set root [odb::dbInst_create $block [$db findMaster $lane_root_buffer] fclk${lane}_root]
    set root_net [odb::dbNet_create $block fclk${lane}_root_out]
    $root_net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    set share [expr {double([llength $sinks]) / $leaves}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set group [lmap item [lrange $sinks [expr {int($leaf * $share)}] [expr {int(($leaf + 1) * $share) - 1}]] {
            lindex $item 1
        }]
        set leaf_buffer [odb::dbInst_create $block [$db findMaster $lane_leaf_buffer] fclk${lane}_leaf_$leaf]
        set net [odb::dbNet_create $block fclk${lane}_leaf_${leaf}_out]
        $net setSigType CLOCK
        [$leaf_buffer findITerm A] connect $root_net
        [$leaf_buffer findITerm Y] connect $net
        lassign [centre_of $group] x y
        $leaf_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $leaf_buffer setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
    }
    lassign [centre_of [lmap item $sinks { lindex $item 1 }]] x y
    $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $root setPlacementStatus PLACED
    puts "cts: fclk$lane tree of one root and $leaves leaves over [llength $sinks] registers"
}
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^fclk\d_(root|leaf_\d+)$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Build the trees behind the clock gates first, then the leaf trees below the taps and the ring clock
# The tap trees are built second so that the builder sees each gate's own tree behind its clock pin and
# balances the gated registers against the others.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none
set leaf_nets [lmap tap [dict keys $taps] { $output($tap) getName }]
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none

# Hang each macro clock pin on the nearest leaf of its own gated tree
proc leaf_nets_below {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {BUF|INV|^ICG} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $current
        }
    }
    return $leaves
}

set hung 0
foreach item $macro_pins {
    lassign $item iterm root
    lassign [centre_of [list $iterm]] x y
    set best ""
    foreach leaf [leaf_nets_below $root] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [centre_of [list $driver]] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$driver getInst]
                set best_net $leaf
                set best_distance $distance
            }
        }
    }

    # Give the pin a buffer of its own beside the nearest leaf buffer, on that buffer's input
    if {![string match BUF* [[$best getMaster] getName]]} {
        $iterm connect $best_net
        continue
    }
    set leaf_buffer [odb::dbInst_create $block [$best getMaster] clock_macro_$hung]
    $leaf_buffer setLocation {*}[$best getLocation]
    $leaf_buffer setPlacementStatus PLACED
    [$leaf_buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clock_macro_${hung}_out]
    $net setSigType CLOCK
    [$leaf_buffer findITerm Y] connect $net
    $iterm connect $net
    incr hung
}
detailed_placement
puts "cts: hung [llength $macro_pins] macro clock pins on the register tree"

# Time the built tree, with the constraints read again for port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Balance the taps
# Each tap's mean latency is brought to that of the latest, within half a buffer's delay, by buffers of the
# trunk's own type ahead of it. The target stays that of the first round, so that the taps don't climb.
proc tap_latency {net} {
    set total 0.0
    set count 0
    foreach leaf [leaf_nets_below $net] {
        foreach iterm [$leaf getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr count
            }
        }
    }
    expr {$count ? $total / $count : 0.0}
}

set pads {}
set target ""
for {set round 0} {$round < 4} {incr round} {
    dict for {tap sinks} $taps {
        set latency($tap) [tap_latency $output($tap)]
        puts [format "cts: round %d tap %-7s mean latency %.1f ps" $round $tap $latency($tap)]
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap tap [dict keys $taps] { set latency($tap) }]]
    }
    set padded 0
    dict for {tap sinks} $taps {
        set count [expr {int(($target - $latency($tap)) / $pad_delay + 0.5)}]
        for {set index 0} {$index < $count} {incr index} {
            set input [[[$buffer($tap) findITerm A] getNet] getName]
            unset_dont_touch [get_cells [$buffer($tap) getName]]
            unset_dont_touch [get_nets $input]
            lappend pads [buffer_ahead $buffer($tap) A $trunk_master clock_pad_${tap}_${round}_$index]
            set_dont_touch [get_cells [$buffer($tap) getName]]
            set_dont_touch [get_nets $input]
            incr padded
        }
    }
    if {!$padded} break
    detailed_placement
    foreach pad $pads {
        keep_trunk $pad 1
    }
    estimate_parasitics -placement
}

# Even out the leaves
# A leaf whose registers are clocked earlier than most by more than a step gets a buffer of its driver's type
# ahead of that driver. This takes up the spread inside a tap, between registers behind a clock gate and those
# beside it.
proc leaf_latency {net} {
    set arrivals {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : ""}
}

set leaf_pads 0
for {set round 0} {$round < 3} {incr round} {
    set leaves {}
    dict for {tap sinks} $taps {
        foreach leaf [leaf_nets_below $output($tap)] {
            set mean [leaf_latency $leaf]
            if {$mean ne ""} {
                lappend leaves [list $mean $leaf]
            }
        }
    }
    set leaves [lsort -real -index 0 $leaves]
    set leaf_target [lindex $leaves [expr {int(0.9 * [llength $leaves])}] 0]
    set padded 0
    foreach item $leaves {
        lassign $item mean leaf
        if {$leaf_target - $mean <= $pad_step} break
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match clock_* [$driver getName]]} {
            continue
        }
        buffer_ahead $driver A [$driver getMaster] clock_leaf_pad_$leaf_pads
        incr leaf_pads
        incr padded
    }
    puts [format "cts: round %d leaf target %.1f ps, %d leaves padded" $round $leaf_target $padded]
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

# Repair slew, load, setup and hold behind the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage $out/4_cts
report_clock_trees $out/4_cts
write_db $out/4_cts.odb
write_def $out/4_cts.def
