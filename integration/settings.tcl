# Top level settings

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set site asap7sc7p5t

# The top holds registers and clock buffers only, so two LVT libraries a corner are enough.
set slow_libs [list $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# Block views, by mode and corner
set handoff $::env(HANDOFF)
set views [dict create \
    func_slow $handoff/foulard_hdm_ss.lib func_fast $handoff/foulard_hdm_ff.lib \
    shift_slow $handoff/foulard_hdm_shift_ss.lib shift_fast $handoff/foulard_hdm_shift_ff.lib]

# Floorplan
# The margin is a whole number of rows, sites and M4 and M5 tracks, so that the block's pins stay on the top's
# tracks.
set block_width 207.036
set block_height 308.34
set margin 21.6

# Clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Routing
set signal_layers M2-M7

# Hold repair
# The repair reads the same global-route estimates as the timing sessions, so the margin covers only the wires of
# its own cells once they are legalized and routed again. The cells kept from it are those of the block's list that
# these libraries hold.
set hold_margin 5
set dont_use {*xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
