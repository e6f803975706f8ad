# Spare cells of foulard_hdm

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bin_width [expr {[$core dx] / double([lindex $spare_bins 0])}]
set bin_height [expr {[$core dy] / double([lindex $spare_bins 1])}]

# Note the macros' outlines
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Count the placed logic in each bin
# Taps and fixed cells are left out, and so are cells that global placement left over a macro, so that no
# cluster is anchored where legalization would split it.
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$master getName] eq $tap_cell} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set covered 0
    foreach macro $macro_boxes {
        lassign $macro left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set column [expr {min([lindex $spare_bins 0] - 1, int(($x - $core_x) / $bin_width))}]
    set row [expr {min([lindex $spare_bins 1] - 1, int(($y - $core_y) / $bin_height))}]
    dict lappend bin_cells "$column $row" [list $x $y]
    incr counted
}

# Give every bin a cluster, and a second one to a bin that holds far more cells than the mean
set mean [expr {double($counted) / [dict size $bin_cells]}]
set anchors {}
foreach bin [lsort [dict keys $bin_cells]] {
    set cells [lsort -integer -index 1 [dict get $bin_cells $bin]]
    set count [expr {[llength $cells] > $spare_dense_factor * $mean ? 2 : 1}]

    # Anchor each cluster on the cell nearest the centre of an equal slice of the bin's cells, south to north
    set slice [expr {double([llength $cells]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set part [lrange $cells [expr {int($index * $slice)}] [expr {int(($index + 1) * $slice) - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 0}]] / double([llength $part])}]
        set y [expr {[tcl::mathop::+ {*}[lmap cell $part {lindex $cell 1}]] / double([llength $part])}]
        set nearest [lindex [lsort -real -index 0 [lmap cell $part {
            list [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}] {*}$cell
        }]] 0]
        lappend anchors [list [lindex $nearest 1] [lindex $nearest 2] "bin $bin"]
    }
}

# Give the small units at the east edge a cluster of their own, just south of their cells
# The strip beside such a unit is full of its own cells. A cluster anchored at their centre was split by
# legalization to both ends of the merger, 44 um apart, so the cluster's rows end one row below the unit.
foreach unit $spare_units {
    set points {}
    foreach inst [$block getInsts] {
        foreach prefix $unit {
            if {[string match "$prefix.*" [$inst getName]]} {
                set box [$inst getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    if {![llength $points]} {
        error "spares: no cells of [join $unit {, }] to place a cluster beside"
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]] - round(3 * $row_height * $dbu)}]
    lappend anchors [list $x $y [join $unit +]]
}

# Create each cluster's cells in a block of rows around its anchor
# The inputs are tied low through tie cells of their own and the outputs stay open. The flip-flops hang on
# core_clk from the start, so that the tree balances them and a change that uses one needs no clock wiring.
set clock_net [[$block findBTerm core_clk] getNet]
set row_height_dbu [expr {round($row_height * $dbu)}]
set spare_width_dbu [expr {round($spare_row_width * $dbu)}]
set created 0
set cluster 0
set tie_nets {}
foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y origin
    set name [format c%02d $cluster]
    set members {}
    foreach {master_name count} $spare_kit {
        set master [$db findMaster $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set cell_name [string map {_ASAP7_75t_L ""} $master_name]
            lappend members [odb::dbInst_create $block $master spare_${name}_[string tolower $cell_name]_$index]
        }
    }

    # Tie every input, a tie cell to each group of inputs
    set tie_master [$db findMaster $spare_tie]
    set ties {}
    set loads 0
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                $iterm connect $clock_net
                continue
            }
            if {$loads % $spare_tie_loads == 0} {
                set tie [odb::dbInst_create $block $tie_master spare_${name}_tielo_[llength $ties]]
                set tie_net [odb::dbNet_create $block spare_${name}_tie_[llength $ties]]
                [$tie findITerm L] connect $tie_net
                lappend ties $tie
                lappend tie_nets $tie_net
            }
            $iterm connect $tie_net
            incr loads
        }
    }
    set members [concat $members $ties]

    # Lay the cells out in rows and let detailed placement legalize them
    set x0 [expr {$anchor_x - $spare_width_dbu / 2}]
    set x $x0
    set y [expr {$anchor_y - 2 * $row_height_dbu}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $spare_width_dbu} {
            set x $x0
            incr y $row_height_dbu
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
    }
    puts [format "spares: cluster %s of %d cells at %.1f %.1f um (%s)" $name [llength $members] \
        [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] $origin]
    incr created [llength $members]
    incr cluster
}
puts "spares: $created cells in $cluster clusters"

# Keep the optimizer off the spare gates and their ties
# The flip-flops stay free, because the tree builder stops on a register that it may not touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net $tie_nets {
    set_dont_touch [get_nets [$net getName]]
}
