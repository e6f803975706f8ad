# Top level layout

source [file dirname [info script]]/settings.tcl
set out $::env(OUT_DIR)

# Read the kit, the block's abstract and slow view, and the top's netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $handoff/foulard_hdm.lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty [dict get $views func_slow]
read_verilog $::env(NETLIST)
link_design foulard_top
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Size the die around the block, with a margin on every side for the registers
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site $site
source $platform/openRoad/make_tracks.tcl

# Place the block in the middle and cut the rows under it
set block [[ord::get_db_block] findInst u_block]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
$block setPlacementStatus FIRM
cut_rows

# Place the registers, then the top's pins beside them, then the registers again
set_routing_layers -signal $signal_layers
global_placement -skip_io
place_pins -hor_layers M4 -ver_layers M5
global_placement
detailed_placement
check_placement -verbose

# Build the clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
detailed_placement
check_placement -verbose

# Route globally and save the layout for the hold repair
# The router stops with an error on overflow, so a route that returns has none.
global_route -verbose
puts "top_layout: routed globally without overflow"
write_db $out/foulard_top_routed.odb

# Report the die, the cells and the longest wire between a register and the block
set registers 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr registers
    } elseif {[string match BUF* $master]} {
        incr buffers
    }
}
set longest 0
set longest_pin ""
foreach iterm [$block getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    set box [$net getTermBBox]
    set length [expr {([$box dx] + [$box dy]) / 1000.0}]
    if {$length > $longest} {
        set longest $length
        set longest_pin [[$iterm getMTerm] getName]
    }
}
puts [format "top_layout: die %.3f x %.3f um, block at (%.1f, %.1f), %d registers, %d clock buffers" \
          $die_width $die_height $margin $margin $registers $buffers]
puts [format "top_layout: longest register wire to the block %.1f um, at %s" $longest $longest_pin]
