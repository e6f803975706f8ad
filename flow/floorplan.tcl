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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Lay out the macro columns
set bank_master [[ord::get_db] findMaster $bank_macro]
set buffer_master [[ord::get_db] findMaster $buffer_macro]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master getHeight] / double($dbu)}]

set free_width [expr {$core_width - 4 * $bank_width}]
set share_sum [tcl::mathop::+ {*}$strip_shares]
lassign [lmap share $strip_shares { expr {$free_width * $share / $share_sum} }] front_width channel_w_width channel_e_width east_width
proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-6)}
}
set column_x(A) [snap_up [expr {$core_margin + $front_width}] 0.054]
set column_x(B) [snap_up [expr {$column_x(A) + $bank_width + $channel_w_width}] 0.054]
set column_x(C) [snap_up [expr {$column_x(B) + $bank_width}] 0.054]
set column_x(D) [snap_up [expr {$column_x(C) + $bank_width + $channel_e_width}] 0.054]
set column_orient {A MY B R0 C MY D R0}
set channel_x(W) [expr {$column_x(A) + $bank_width + $channel_w_width / 2}]
set channel_x(E) [expr {$column_x(C) + $bank_width + $channel_e_width / 2}]
puts [format "floorplan: front strip %.1f, channel W %.1f, channel E %.1f, east strip %.1f um" \
    $front_width $channel_w_width $channel_e_width $east_width]

# Stack four tiles per column pair, flush with the core's top and bottom
set bank_pitch [snap_up $bank_height 0.27]
set tile_height [expr {2 * $bank_pitch}]
set tile_gap [expr {($core_height - 4 * $tile_height) / 3}]
if {$tile_gap < 2 * $macro_halo} {
    error "floorplan: the core is too short for four tiles of bank macros"
}

proc place_one_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [snap_up $x 0.054] [snap_up $y 0.27]] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Place each tile's banks and reorder buffer
# Tiles 0 to 3 use channel W between columns A and B, tiles 4 to 7 channel E between C and D, tile 0 at the south.
# Bank 0 lies in the lower row of the tile and bank 1 in the upper one; lo macros in the west column, hi in the east.
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {g_tile\\?\[(\d+)\\?\]\.u_tile\.u_(bank(\d)_(lo|hi)|rob)\.u_macro} $name -> tile part bank half]} {
        error "floorplan: macro $name is not a tile's bank or reorder buffer"
    }
    set row [expr {$tile % 4}]
    set tile_y [snap_up [expr {$core_margin + $row * ($tile_height + $tile_gap)}] 0.27]
    if {$part eq "rob"} {
        set channel [expr {$tile < 4 ? "W" : "E"}]
        set x [expr {$channel_x($channel) - $buffer_width / 2}]
        set y [expr {$tile_y + ($tile_height - $buffer_height) / 2}]
        place_one_macro $inst $x $y MY
    } else {
        set columns [expr {$tile < 4 ? {A B} : {C D}}]
        set column [lindex $columns [expr {$half eq "lo" ? 0 : 1}]]
        set y [expr {$tile_y + $bank * $bank_pitch}]
        place_one_macro $inst $column_x($column) $y [dict get $column_orient $column]
    }
    incr placed
}
puts "floorplan: placed $placed macros"

# Keep cells out of a halo round each macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep each lane's capture registers and FIFO beside its own pins
# Each lane is fenced into its quarter of the west half of the front-end strip, lane 0 at the south, so that its fclk
# tree stays shallow. The other half of the strip is left to lane align, the downconverter and the sequencer.
set lane_height [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region [expr {round($core_margin * $dbu)}] [expr {round(($core_margin + $lane * $lane_height) * $dbu)}] \
        [expr {round(($core_margin + $front_width * $lane_share) * $dbu)}] \
        [expr {round(($core_margin + ($lane + 1) * $lane_height) * $dbu)}]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region lane$lane]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane$lane.*" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: lane $lane region holds $members cells"
}

# Reserve the chip's M7 bands
# Three vertical bands of one ninth of the core width, over column A, the seam of B and C, and column D. The block
# puts no M7 shape in them, so routing is blocked there and the power grid leaves them out.
set band_width [expr {$core_width * $band_share}]
set band_centres [list [expr {$column_x(A) + $bank_width / 2}] $column_x(C) [expr {$column_x(D) + $bank_width / 2}]]
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach centre $band_centres {
    set left [expr {$centre - $band_width / 2}]
    set right [expr {$centre + $band_width / 2}]
    lappend bands [list $left $right]
    odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts "floorplan: M7 bands [lmap band $bands { format {%.2f-%.2f} {*}$band }]"

# Place the pins
# West: each lane's data around its fclk in its quarter of the edge, lane 0 at the south, and the timing-error word
# at the middle. East: the soft-symbol bus round core_clk and core_rst_n at the middle. North: the ring at the east
# end. South: scan.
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
spread_pins north $names [expr {$column_x(D) + $bank_width + 2}] [expr {$die_width - $core_margin - 2}]

set names {scan_mode scan_en}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins south $names [expr {$core_margin + 10}] [expr {$die_width - $core_margin - 10}]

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
foreach name {core_width core_height die_width die_height band_width bands} {
    puts $file [list $name [set $name]]
}
puts $file [list columns [array get column_x]]
close $file
