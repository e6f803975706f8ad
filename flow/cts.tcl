# Clock trees of foulard_hdm

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/../tools/layout_hooks.tcl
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

# Take the spare flip-flops off the port net until the register tree stands
# Sorted into the taps, they stretched the tile taps' trees across channel W and made every tap 15 to 20 ps later.
set spare_clocks {}
foreach iterm [$port_net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        lappend spare_clocks $iterm
    }
}
puts "cts: [llength $spare_clocks] spare flip-flops held back"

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
# The root stands beside the port and feeds a hub in channel W. The hub feeds the tiles, the east tap and a hub in
# the front-end strip at the height of the port, which feeds the front taps. No tap hangs on the root, although
# the east tap and tile 3 lie near it. Fed from there, their branches were mostly pads, whose delay shrinks at the
# fast corner while the trunk wire of the other branches does not, and they ran up to 40 ps early there. Through
# the hub every branch carries the root's wire and a feed of its own.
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
    set parent [expr {[string match front* $tap] ? "hub_f" : "hub_w"}]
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

# Give the trunk double spacing on M5 and M6
# The rule sets no width, because the kit's width tables for M5 and M6 have no double width (0.048 and 0.064 um),
# and the router then draws every segment as a taper without the spacing either. A spacing rule is drawn, and
# the estimate prices the default width that is drawn, so the rule is assigned before the tree is balanced.
create_ndr -name clock_trunk -spacing {M5:M6 *2}

# Legalize the trunk and keep it as drawn
# The taps' own nets stay free, since the leaf trees are built on them.
detailed_placement
proc keep_trunk {inst keep_output} {
    global trunk_layers
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    if {$keep_output} {
        set net [[[$inst findITerm Y] getNet] getName]
        set_dont_touch [get_nets $net]
        route_on_layers $net $trunk_layers
        assign_ndr -ndr clock_trunk -net $net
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
clock_tree_synthesis -clk_nets $leaf_nets -max_skew $leaf_max_skew -max_slew $leaf_max_slew -apply_ndr none \
    -buf_list $tap_tree_buffers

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

    # Give the pin a buffer of its own on the nearest leaf buffer's input, outside the macro's halo beside the pin
    # The long wire then lies ahead of the buffer, where it carries only the buffer's input. Beside the leaf
    # buffer, the wire to the pin added 12 to 35 ps at both corners, and the macros were the latest sinks.
    if {![string match BUF* [[$best getMaster] getName]]} {
        $iterm connect $best_net
        continue
    }
    set leaf_buffer [odb::dbInst_create $block [$best getMaster] clock_macro_$hung]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {[$macro_box xMin] - $halo - [[$best getMaster] getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $halo}]
    }
    $leaf_buffer setLocation $buffer_x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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

# The free leaves: nets of the tree's last level that drive registers alone, with no clock gate
set free_leaves {}
set nets [lmap tap [dict keys $taps] { set output($tap) }]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            lappend nets [[[$iterm getInst] findITerm Y] getNet]
            incr others
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$registers && !$others} {
        lappend free_leaves $net
    }
}

# Time the built tree, with the constraints read again for port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Clock each spare cluster from a branch of its own
# The branch starts with a copy of the nearest free leaf driver, beside it and fed from its input, so that the spares
# are clocked at the level of the registers around them and no leaf wire is stretched. Hung on a register's leaf,
# the spares of run 027 stretched it out to their cluster, and its clock slew reached 70 ps at the typical corner.
proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set leaf_drivers {}
foreach leaf $free_leaves {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_drivers [list {*}[centre_of [list $iterm]] [$iterm getInst]]
        }
    }
}
set clusters [dict create]
foreach iterm $spare_clocks {
    if {![regexp {^spare_([^_]+)_} [[$iterm getInst] getName] -> cluster]} {
        error "cts: [[$iterm getInst] getName] names no cluster"
    }
    dict lappend clusters $cluster $iterm
}
set spare_master [$db findMaster $spare_clock_buffer]
# The net one level above a leaf driver: the input of the buffer that drives it, where both are buffers and that
# net is not a trunk net, which is kept from every change
proc upper_feed {driver} {
    set parent ""
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]] ||
        ![string match BUF* [[$driver getMaster] getName]] || [[[$parent findITerm A] getNet] isDoNotTouch]} {
        return ""
    }
    return [[$parent findITerm A] getNet]
}
proc nearest_driver {drivers x y} {
    set best ""
    foreach entry $drivers {
        lassign $entry driver_x driver_y driver
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 3]} {
            set best [list $driver $driver_x $driver_y $distance]
        }
    }
    return $best
}
set upper_drivers [lmap entry $leaf_drivers {
    if {[upper_feed [lindex $entry 2]] eq ""} continue
    set entry
}]
set spare_branches {}
set farthest 0.0
dict for {cluster iterms} $clusters {
    lassign [centre_of $iterms] x y
    # A branch of two buffers or more starts one level up, where its first buffer takes the place of the leaf driver
    set nearest [nearest_driver $leaf_drivers $x $y]
    if {$nearest eq ""} {
        error "cts: no free leaf driver to copy for spare cluster $cluster"
    }
    lassign $nearest best best_x best_y best_distance
    set feed [[$best findITerm A] getNet]
    if {$best_distance >= $spare_reach} {
        set nearest [nearest_driver $upper_drivers $x $y]
        if {$nearest ne ""} {
            lassign $nearest best best_x best_y best_distance
            set feed [upper_feed $best]
        }
    }
    # Keep every branch at the depth of the registers: one stage within reach, else two from one level up.
    # Three stages took a cluster 110 um out one buffer deeper, and its spares were clocked after every register.
    set farthest [expr {max($farthest, $best_distance)}]
    set stages [expr {$best_distance >= $spare_reach ? 2 : 1}]
    set slew_before [worst_sink_slew $feed]
    set input $feed
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name [expr {$stage == $stages - 1 ? "clock_spare_$cluster" : "clock_spare_${cluster}_$stage"}]
        set master [expr {$stage ? $spare_master : [$best getMaster]}]
        set spare_buffer [odb::dbInst_create $block $master $name]
        set fraction [expr {double($stage) / $stages}]
        $spare_buffer setLocation [expr {round(($best_x + $fraction * ($x - $best_x)) * $dbu)}] \
            [expr {round(($best_y + $fraction * ($y - $best_y)) * $dbu)}]
        $spare_buffer setPlacementStatus PLACED
        [$spare_buffer findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_out]
        $input setSigType CLOCK
        [$spare_buffer findITerm Y] connect $input
    }
    foreach iterm $iterms {
        $iterm connect $input
    }
    dict set spare_branches $cluster [list [$best getName] $feed $slew_before $best_distance $stages]
}
detailed_placement
estimate_parasitics -placement
dict for {cluster item} $spare_branches {
    lassign $item driver feed slew_before distance stages
    puts [format "cts: spare cluster %-4s beside %s, %.1f um away, %d buffers, feed slew %.1f ps before and %.1f ps\
        after, %.1f ps at the spares" $cluster $driver $distance $stages $slew_before [worst_sink_slew $feed] \
        [worst_sink_slew [$block findNet clock_spare_${cluster}_out]]]
}
puts [format "cts: clocked %d spare flip-flops from %d buffers of their own, at most %.1f um from a leaf driver" \
    [llength $spare_clocks] [llength [get_cells clock_spare_*]] $farthest]


# Mean late arrival at a leaf's registers at each corner, with their count
# At most four registers of a leaf are timed, since they lie within a few ps of each other and each arrival at
# one corner takes a report of its own.
proc leaf_latency {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {![llength $pins]} {
        return ""
    }
    set latency [dict create count [llength $pins]]
    foreach scene {slow fast} {
        set arrivals {}
        foreach pin [lrange $pins 0 3] {
            lappend arrivals {*}[clock_arrival $pin core_clk $scene]
        }
        if {![llength $arrivals]} {
            return ""
        }
        dict set latency $scene [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    return $latency
}

proc tap_latency {net} {
    set count 0
    set total {slow 0.0 fast 0.0}
    foreach leaf [leaf_nets_below $net] {
        set latency [leaf_latency $leaf]
        if {$latency eq ""} continue
        incr count [dict get $latency count]
        foreach scene {slow fast} {
            dict set total $scene [expr {[dict get $total $scene] + [dict get $latency count] * [dict get $latency $scene]}]
        }
    }
    dict map {scene sum} $total { expr {$count ? $sum / $count : 0.0} }
}

# Count of pads, up to a limit, that brings a branch nearest its targets at the worse of the two corners
# Pads are cells, whose delay shrinks at the fast corner more than that of the wires, so a count that suits the
# slow corner alone can leave a branch early at the fast one.
proc pad_count {latency target limit} {
    global pad_delay
    set best 0
    set best_error ""
    for {set count 0} {$count <= $limit} {incr count} {
        set error [tcl::mathfunc::max {*}[lmap scene {slow fast} {
            expr {abs([dict get $target $scene] - [dict get $latency $scene] - $count * [dict get $pad_delay $scene])}
        }]]
        if {$best_error eq "" || $error < $best_error - 0.01} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# Balance the taps at both corners
# Each tap's mean latency is brought to that of the latest tap at each corner by buffers of the trunk's own type
# ahead of it, in the count that leaves the smaller error at the worse corner. The targets stay those of the first
# round, so that the taps don't climb.
set pads {}
set target ""
for {set round 0} {$round < 4} {incr round} {
    dict for {tap sinks} $taps {
        set latency($tap) [tap_latency $output($tap)]
        puts [format "cts: round %d tap %-7s mean latency %.1f ps slow, %.1f ps fast" $round $tap \
            [dict get $latency($tap) slow] [dict get $latency($tap) fast]]
    }
    if {$target eq ""} {
        foreach scene {slow fast} {
            dict set target $scene [tcl::mathfunc::max {*}[lmap tap [dict keys $taps] {
                dict get $latency($tap) $scene
            }]]
        }
    }
    set padded 0
    dict for {tap sinks} $taps {
        set limit [expr {int(ceil(([dict get $target slow] - [dict get $latency($tap) slow]) /
            [dict get $pad_delay slow])) + 1}]
        set count [pad_count $latency($tap) $target [expr {max($limit, 0)}]]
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

# Even out the leaves at both corners
# A leaf whose registers are clocked earlier than most gets a buffer of its driver's type ahead of that driver.
# This takes up the spread inside a tap, between registers behind a clock gate and those beside it. The lag is
# counted in pads at each corner and must pass the step at both. A leaf that lags at one corner only differs from
# the others in its mix of cells and wire, and a pad would move its error to the other corner. Padded so, 376
# registers of tile 0 had ended 17 ps late at the slow corner. The spare branches are evened out with the register
# leaves, since a branch that starts one level up can reach its cluster well before the registers around it.
set leaf_pads 0
for {set round 0} {$round < 3} {incr round} {
    set leaves {}
    dict for {tap sinks} $taps {
        foreach leaf [leaf_nets_below $output($tap)] {
            set timing [leaf_latency $leaf]
            if {$timing ne ""} {
                lappend leaves [list $timing $leaf]
            }
        }
    }
    set leaf_target [dict create]
    foreach scene {slow fast} {
        set means [lsort -real [lmap item $leaves { dict get [lindex $item 0] $scene }]]
        dict set leaf_target $scene [lindex $means [expr {int(0.9 * [llength $means])}]]
    }
    set padded 0
    foreach item $leaves {
        lassign $item timing leaf
        set lag [tcl::mathfunc::min {*}[lmap scene {slow fast} {
            expr {([dict get $leaf_target $scene] - [dict get $timing $scene]) / [dict get $pad_delay $scene]}
        }]]
        if {$lag <= double($pad_step) / [dict get $pad_delay slow]} continue
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
            ([string match clock_* [$driver getName]] && ![string match clock_spare_* [$driver getName]])} {
            continue
        }
        buffer_ahead $driver A [$driver getMaster] clock_leaf_pad_$leaf_pads
        incr leaf_pads
        incr padded
    }
    puts [format "cts: round %d leaf target %.1f ps slow, %.1f ps fast, %d leaves padded" $round \
        [dict get $leaf_target slow] [dict get $leaf_target fast] $padded]
    if {!$padded} break
    detailed_placement
    estimate_parasitics -placement
}

dict for {tap sinks} $taps {
    set balanced [tap_latency $output($tap)]
    puts [format "cts: balanced tap %-7s mean latency %.1f ps slow, %.1f ps fast" $tap \
        [dict get $balanced slow] [dict get $balanced fast]]
}

# Clock arrival at each spare cluster against the registers of its tap, at both corners
dict for {cluster item} $spare_branches {
    lassign $item driver feed slew_before distance stages
    set pin [get_pins "[[[lindex [dict get $clusters $cluster] 0] getInst] getName]/CLK"]
    puts [format "cts: spare cluster %-4s %d buffers, arrival %.1f ps slow, %.1f ps fast" $cluster $stages \
        [clock_arrival $pin core_clk slow] [clock_arrival $pin core_clk fast]]
}

# Repair slew, load, setup and hold behind the tree
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_stage $out/4_cts
report_clock_trees $out/4_cts
write_db $out/4_cts.odb
write_def $out/4_cts.def
