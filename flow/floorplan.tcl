# Floorplan of foulard_hdm

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design foulard_hdm
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# Count every flip-flop at its scan twin's area
# The flops are swapped right after the floorplan, so the core is sized for the scan netlist.
proc cell_area {inst} {
    global db
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    master_area $master
}

# Size the core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    } else {
        set cell_area [expr {$cell_area + [cell_area $inst]}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Find each tile's macros
set tile_macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_tile\\?\[(\d+)\\?\]\.u_tile\.u_(bank\d_(?:lo|hi)|rob)\.u_macro} $name -> tile part]} {
        error "floorplan: macro $name is not a tile's bank or reorder buffer"
    }
    dict set tile_macros $tile $part $inst
}
set tiles [lsort -integer [dict keys $tile_macros]]
if {$tiles ne {0 1 2 3}} {
    error "floorplan: the plan holds four tiles, the netlist has [llength $tiles]"
}

set bank_master [$db findMaster $bank_macro]
set buffer_master [$db findMaster $buffer_macro]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-6)}
}

# Lay out the strips and macro columns, west to east
# Front-end strip | column A | channel W | column B | channel E | column C | east strip. Columns A and B face
# channel W with their pins; column C faces channel E.
set free_width [expr {$core_width - 3 * $bank_width}]
set share_sum [tcl::mathop::+ {*}$strip_shares]
lassign [lmap share $strip_shares { expr {$free_width * $share / $share_sum} }] \
    front_width channel_w_width channel_e_width east_width
set column_x(A) [snap_up [expr {$core_left + $front_width}] $site_width]
set column_x(B) [snap_up [expr {$column_x(A) + $bank_width + $channel_w_width}] $site_width]
set column_x(C) [snap_up [expr {$column_x(B) + $bank_width + $channel_e_width}] $site_width]
set column_orient {A MY B R0 C R0}
set east_x [expr {$column_x(C) + $bank_width}]
puts [format "floorplan: front strip %.1f, channel W %.1f, channel E %.1f, east strip %.1f um" \
    $front_width $channel_w_width $channel_e_width $east_width]

# Stack tiles 0 to 2 across columns A and B, flush with the core's south and north edges
set bank_pitch [snap_up $bank_height $row_height]
set tile_height [expr {2 * $bank_pitch}]
set tile_gap [expr {($core_height - 3 * $tile_height) / 2}]
if {$tile_gap < 2 * $macro_halo + 4 * $row_height} {
    error "floorplan: the core is too short for three tiles of bank macros"
}
for {set tile 0} {$tile < 3} {incr tile} {
    set tile_y($tile) [snap_up [expr {$core_bottom + $tile * ($tile_height + $tile_gap)}] $row_height]
    set tile_middle($tile) [expr {$tile_y($tile) + $tile_height / 2}]
}

# Stack tile 3's four banks in column C at the middle of the core, each bank's two macros together
# The rows left free at both ends of the column take the part of tile 3's logic that channel E can't hold.
set stack_y [expr {$core_bottom + ($core_height - 4 * $bank_pitch) / 2}]
set stack_y [expr {$row_height * round(($stack_y - $core_bottom) / $row_height) + $core_bottom}]
set tile_middle(3) [expr {$stack_y + 2 * $bank_pitch}]

proc place_one_macro {inst x y orient} {
    global site_width row_height
    place_macro -macro_name [$inst getName] -location [list [snap_up $x $site_width] [snap_up $y $row_height]] \
        -orientation $orient
    $inst setPlacementStatus FIRM
}

# Place the banks
# In tiles 0 to 2, bank 0 lies in the lower row and bank 1 in the upper one, lo macros in column A, hi in B.
foreach tile $tiles {
    foreach bank {0 1} {
        foreach half {lo hi} {
            set inst [dict get $tile_macros $tile bank${bank}_$half]
            if {$tile < 3} {
                set column [expr {$half eq "lo" ? "A" : "B"}]
                set y [expr {$tile_y($tile) + $bank * $bank_pitch}]
            } else {
                set column C
                set y [expr {$stack_y + (2 * $bank + ($half eq "hi")) * $bank_pitch}]
            }
            place_one_macro $inst $column_x($column) $y [dict get $column_orient $column]
        }
    }
}

# Move a macro so that its pin edge lies midway between two pairs of M5 straps
# A strap pair just outside a reorder buffer's pin edge left the router hundreds of spacing markers on its M4 pins.
proc clear_of_straps {x pin_edge} {
    global m5_strap core_left site_width
    set pitch [dict get $m5_strap -pitch]
    set pair_right [expr {[dict get $m5_strap -offset] + 1.5 * [dict get $m5_strap -width] + [dict get $m5_strap -spacing]}]
    set gap_middle [expr {$pair_right + ($pitch - 2 * [dict get $m5_strap -width] - [dict get $m5_strap -spacing]) / 2}]
    set shift [expr {fmod($gap_middle - ($x + $pin_edge - $core_left) + 10 * $pitch, $pitch)}]
    if {$shift > $pitch / 2} {
        set shift [expr {$shift - $pitch}]
    }
    expr {$site_width * round(($x + $shift) / $site_width)}
}

# Place the reorder buffers, pins east
# In channel W each buffer stands at its tile's middle, clear of both columns' pins. Channel E is too narrow for
# a buffer beside the pins of column C, so tile 3's buffer stands below column C, against the back of column B.
set channel_w_middle [expr {$column_x(A) + $bank_width + ($column_x(B) - $column_x(A) - $bank_width) / 2}]
foreach tile $tiles {
    if {$tile < 3} {
        set x [expr {$channel_w_middle - $buffer_width / 2}]
        set y [expr {$tile_middle($tile) - $buffer_height / 2}]
    } else {
        set x [expr {$column_x(B) + $bank_width + $macro_halo}]
        set y [expr {$stack_y - 2 * $macro_halo - $buffer_height}]
    }
    place_one_macro [dict get $tile_macros $tile rob] [clear_of_straps $x $buffer_width] $y MY
}
puts "floorplan: placed [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] isBlock }] 1]] macros"

# Keep cells out of a halo round each macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Fence the registers of some units into a box
# Only registers carry their unit's name, so the fence is inclusive: the unnamed logic between them and other
# cells may sit inside it as well.
proc fence {name patterns left bottom right top} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "floorplan: fence %s at %.1f %.1f %.1f %.1f holds %d cells" $name $left $bottom $right $top $members]
    return $members
}

proc unit_area {patterns} {
    global block
    set area 0.0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set area [expr {$area + [cell_area $inst]}]
                break
            }
        }
    }
    return $area
}

# Keep each lane's capture registers and FIFO beside its own pins
# Each lane is fenced into its quarter of the west part of the front-end strip, lane 0 at the south, so that its
# fclk tree stays shallow and the capture registers lie close to their pins.
set lane_right [expr {$core_left + $front_width * $lane_share}]
set lane_height [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    fence lane$lane "u_lane$lane.*" $core_left [expr {$core_bottom + $lane * $lane_height}] \
        $lane_right [expr {$core_bottom + ($lane + 1) * $lane_height}]
}

# List the tiles that a unit's registers feed, looking through the unnamed gates between
proc tiles_fed_by {prefix} {
    global block
    set fed {}
    set front {}
    foreach inst [$block getInsts] {
        if {[string match "$prefix.*" [$inst getName]]} {
            lappend front $inst
        }
    }
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    set name [[$load getInst] getName]
                    if {[regexp {^g_tile\\?\[(\d+)\\?\]} $name -> tile]} {
                        lappend fed $tile
                    } elseif {[string match "_*" $name]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    lsort -integer -unique $fed
}

# Put each write-bus stage where its bus turns east to its tiles
# The stage stands at the east edge of the front-end strip, at the mean height of the tiles that it feeds.
set stage_right [expr {$column_x(A) - $macro_halo}]
set stage_left [expr {$stage_right - $stage_width}]
foreach stage {u_wbus_south u_wbus_north} {
    set fed [tiles_fed_by $stage]
    if {$fed eq {}} {
        error "floorplan: $stage feeds no tile"
    }
    set middle [expr {[tcl::mathop::+ {*}[lmap tile $fed { set tile_middle($tile) }]] / [llength $fed]}]
    set height [expr {[unit_area "$stage.*"] / $fence_density / $stage_width}]
    puts "floorplan: $stage feeds tiles $fed"
    fence [string range $stage 2 end] "$stage.*" $stage_left [expr {$middle - $height / 2}] \
        $stage_right [expr {$middle + $height / 2}]
}

# Put the offset estimator in channel W where engines 0 and 1 meet
set channel_w_left [expr {$column_x(A) + $bank_width + $macro_halo}]
set channel_w_right [expr {$column_x(B) - $macro_halo}]
set meet [expr {($tile_y(0) + $tile_height + $tile_y(1)) / 2}]
set height [expr {[unit_area "u_est.*"] / $fence_density / ($channel_w_right - $channel_w_left)}]
fence estimator "u_est.*" $channel_w_left [expr {$meet - $height / 2}] $channel_w_right [expr {$meet + $height / 2}]

# Put the result merger in the east strip beside the fec_ pins, at the middle of the edge
set east_left [expr {$east_x + $macro_halo}]
set east_right [expr {$core_left + $core_width}]
set middle [expr {$core_bottom + $core_height / 2}]
set height [expr {[unit_area "u_merge.*"] / $fence_density / ($east_right - $east_left)}]
fence merger "u_merge.*" $east_left [expr {$middle - $height / 2}] $east_right [expr {$middle + $height / 2}]

# Put the ring node, its bridge and the registers at the north end of the east strip, below the ring pins
set ring_units {u_ring.* u_bridge.* u_regs.*}
set height [expr {[unit_area $ring_units] / $fence_density / ($east_right - $east_left)}]
fence ring $ring_units $east_left [expr {$core_top - $height}] $east_right $core_top

# Reserve the chip's M7 bands
# Three vertical bands of one ninth of the core width, one centred on each macro column. The block puts no M7
# shape in them, so routing is blocked there and the power grid leaves them out.
set band_width [expr {$core_width * $band_share}]
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach column {A B C} {
    set centre [expr {$column_x($column) + $bank_width / 2}]
    set left [expr {$centre - $band_width / 2}]
    set right [expr {$centre + $band_width / 2}]
    lappend bands [list $left $right]
    odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] \
        [expr {round($die_height * $dbu)}]
}
puts "floorplan: M7 bands [lmap band $bands { format {%.2f-%.2f} {*}$band }]"

# Place the pins
# West: each lane's data round its fclk in its quarter of the edge, lane 0 at the south, and the timing-error word
# at the middle. East: the soft-symbol bus round core_clk and core_rst_n at the middle. North: the ring above the
# east strip. South: scan.
proc spread_pins {side names from to} {
    global die_width die_height side_layers
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set layer [dict get $side_layers $side]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

set quarter [expr {$die_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set bits [bus adc${lane}_data 96]
    set names [concat [lrange $bits 0 47] fclk$lane [lrange $bits 48 end]]
    set margin [expr {$quarter * 0.1}]
    spread_pins west $names [expr {$lane * $quarter + $margin}] [expr {($lane + 1) * $quarter - $margin}]
}
spread_pins west [concat [bus ter_word 16] ter_valid] [expr {$die_height / 2 - 4}] [expr {$die_height / 2 + 4}]

set fec_bits [bus fec_data 64]
set names [concat [lrange $fec_bits 0 31] core_rst_n core_clk fec_valid [lrange $fec_bits 32 end]]
spread_pins east $names [expr {$die_height / 2 - 40}] [expr {$die_height / 2 + 40}]

set names [concat [bus ring_in_flit 36] ring_in_valid ring_rst_n ring_clk ring_out_valid [bus ring_out_flit 36]]
spread_pins north $names [expr {$east_x + 1}] [expr {$die_width - $core_margin - 1}]

set names {scan_mode scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins south $names [expr {$core_left + 10}] [expr {$die_width - $core_margin - 10}]

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file dirname [info script]]/power_grid.tcl

# Save the floorplan
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
write_sdc $out/1_floorplan.sdc
set file [open $out/floorplan.txt w]
puts $file "# Written by flow/floorplan.tcl"
foreach name {core_width core_height die_width die_height front_width channel_w_width channel_e_width east_width
              tile_gap band_width bands} {
    puts $file [list $name [set $name]]
}
puts $file [list columns [array get column_x]]
close $file
