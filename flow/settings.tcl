# Layout settings for foulard_hdm

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef]

# LVT is the base flavour. SLVT is loaded for repair on the paths that need it, within a quarter of the instances.
set slow_libs {}
foreach flavour {LVT SLVT} {
    foreach group {INVBUF_*_SS_nldm_220122 SIMPLE_*_SS_nldm_211120 AO_*_SS_nldm_211120 OA_*_SS_nldm_211120} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list * $flavour] $group].lib.gz
    }
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend slow_libs $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Floorplan
# The outline is fixed at RTL freeze: 62% utilization of the frozen netlist in a 1.5:1 core, on the site grid.
set core_width 202.716
set core_height 304.02
set core_margin 2.16
# Shares of the free width, west to east: front-end strip, channel W, channel E, east strip
set strip_shares {40 44 12 7}
set bank_macro fakeram7_64x256
set buffer_macro fakeregfile_128x64
set macro_halo 2.0
# Share of the front-end strip, from the west edge, that fences the lanes
set lane_share 0.22
# Width of the fences of the write-bus stages, at the east edge of the front-end strip
set stage_width 5.0
# Density of the registers in the fences of the write-bus stages, estimator, merger and ring node
set fence_density 0.5
set band_share [expr {1.0 / 9}]

# Pins
set side_layers {west M4 east M4 north M5 south M5}

# Taps
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8}
set mesh_strap {-width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Clock trees
# The core_clk trunk uses one buffer type and runs on M5 and M6, so that it stays out of the M7 bands and keeps
# its delay across corners. Its rule gives double spacing alone, since the kit's tables have no double width.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M5-M6
set front_taps 4
set leaf_max_skew 25
set leaf_max_slew 45
# A tap's tree spans its region with few sinks, so weak buffers there set the latency that every tap is padded to
set tap_tree_buffers {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set lane_root_buffer BUFx16f_ASAP7_75t_L
set lane_leaf_buffer BUFx12f_ASAP7_75t_L
set lane_leaf_sinks 56
set hold_margin 10
set routed_hold_margin 3
set pad_step 15
# Delay of one trunk pad at each corner, as routed and extracted
set pad_delay {slow 20 fast 12}

# Fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Placement
set place_density 0.70
set place_seed 1
set adc_port_buffer HB4xp67_ASAP7_75t_L

# Spare cells
# One kit a cluster, 38 gates and flip-flops with their tie cells. Every bin of a 4 x 6 grid over the core gets a
# cluster, a bin with over 1.5 times the mean cell count a second, and the merger and the ring node one each.
set spare_kit {
    INVx2_ASAP7_75t_L 6
    BUFx2_ASAP7_75t_L 3
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L 4
    NAND3x1_ASAP7_75t_L 2
    NOR3x1_ASAP7_75t_L 2
    AOI21x1_ASAP7_75t_L 2
    OAI21x1_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 2
    OAI22x1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 2
    XOR2x1_ASAP7_75t_L 2
    XNOR2x1_ASAP7_75t_L 1
    DFFHQNx1_ASAP7_75t_L 3
    TIEHIx1_ASAP7_75t_L 1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads 12
set spare_bins {4 6}
set spare_dense_factor 1.5
set spare_units {u_merge {u_ring u_regs u_bridge}}
set spare_row_width 8.64
# Spare clock branches, with a second buffer for a cluster beyond spare_reach um
set spare_clock_buffer BUFx12f_ASAP7_75t_L
set spare_reach 55.0

# Read the slow corner for setup and the fast one for hold
proc read_corners {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Read a saved stage with its constraints and the kit's wire RC
# The libraries must be read first. The constraints propagate the clocks only when ::clock_tree_built is set, so it
# is set ahead of them.
proc read_stage {db clocks} {
    global platform threads
    read_db $db
    set ::clock_tree_built [dict get {ideal 0 propagated 1} $clocks]
    read_sdc $::env(SDC)
    source $platform/setRC.tcl
    set_thread_count $threads
}
