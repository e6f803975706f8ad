# Synthesis of foulard_hdm

set out_dir [lindex $argv 0]
set engines [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Read the slow corner, cells first since they set the units
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Keep to the cells that layout and scan can use
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops go in only after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* DHL* DLL*}

# Read the design
read_rtl -top foulard_hdm -parameter ENGINES=$engines {*}$sources

# Keep registers as written
# Registers that are constant or equal from reset on would otherwise be dropped or joined, which the register check
# against the RTL can't follow. Registers must store the true value so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Time for the functional clocks
read_sdc -read_dir /opt/signoff $constraints

# Keep the instantiated clock gates, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/foulard_hdm.v
