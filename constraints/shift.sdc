# Foulard-HDM scan shift mode

source /opt/signoff/sdc.tcl

# Clocks, every one driven by the tester at 100 MHz
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
    create_clock -name $clock -period 10000.0 [get_ports $clock]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Hold the block in scan mode. scan_en stays free, so both the shift and the capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# Tester budget of 40% of the period, from the mean arrival at the registers
set budget 4000.0
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
    dict set arrival $clock [at_mean_arrival $clock]
}

# Scan enable, which reaches the registers of every domain
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
    set_input_delay {*}[dict get $arrival $clock] -max $budget -add_delay [get_ports scan_en]
    set_input_delay {*}[dict get $arrival $clock] -min 0.0 -add_delay [get_ports scan_en]
}

# Time the scan enable between the lanes, the ring and the core as an ordinary path
# The crossing bounds below ignore clock latency, which would take the capturing domain's tree out of the scan
# enable's setup time. The block's timing view cannot leave that tree out, so these pairings keep their latency
# under a bound of one period of their own, which takes priority over the crossing bound because it names the
# port. The other pairings of the enable are timed as ordinary paths already. Before scan insertion the enable
# reaches only the core's clock gates, so the bounds are set once the netlist holds scan flip-flops.
if {[llength [get_pins -quiet */SI]] > 0} {
    foreach domain {fclk0 fclk1 fclk2 fclk3 ring_clk} {
        set_max_delay 10000.0 -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks $domain]
        set_max_delay 10000.0 -from [get_clocks $domain] -through [get_ports scan_en] -to [get_clocks core_clk]
    }
}

# Scan chains, each on its own domain's clock
set chain_clocks {fclk0 fclk1 fclk2 fclk3 ring_clk}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
    dict lappend scan_inputs $clock "scan_in\[$chain\]"
    dict lappend scan_outputs $clock "scan_out\[$chain\]"
}
foreach clock [dict keys $scan_inputs] {
    set_input_delay {*}[dict get $arrival $clock] -max $budget [get_ports [dict get $scan_inputs $clock]]
    set_input_delay {*}[dict get $arrival $clock] -min 0.0 [get_ports [dict get $scan_inputs $clock]]
    set_output_delay {*}[dict get $arrival $clock] -max $budget [get_ports [dict get $scan_outputs $clock]]
    set_output_delay {*}[dict get $arrival $clock] -min 0.0 [get_ports [dict get $scan_outputs $clock]]
}

# Other ports
foreach lane {0 1 2 3} {
    set_input_delay {*}[dict get $arrival fclk$lane] -max $budget [get_ports adc${lane}_data*]
    set_input_delay {*}[dict get $arrival fclk$lane] -min 0.0 [get_ports adc${lane}_data*]
}
set_input_delay {*}[dict get $arrival core_clk] -max $budget [get_ports {core_rst_n scan_mode}]
set_input_delay {*}[dict get $arrival core_clk] -min 0.0 [get_ports {core_rst_n scan_mode}]
set_output_delay {*}[dict get $arrival core_clk] -max $budget [get_ports {ter_* fec_*}]
set_output_delay {*}[dict get $arrival core_clk] -min 0.0 [get_ports {ter_* fec_*}]
set_input_delay {*}[dict get $arrival ring_clk] -max $budget [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}[dict get $arrival ring_clk] -min 0.0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}[dict get $arrival ring_clk] -max $budget [get_ports ring_out_*]
set_output_delay {*}[dict get $arrival ring_clk] -min 0.0 [get_ports ring_out_*]

# Lane crossings
# Bound the functional paths between each lane and the core to one period. No chain crosses a domain, and the
# functional crossings pass two-stage synchronizers, so hold between the domains is not a constraint.
foreach lane {0 1 2 3} {
    set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks fclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks fclk$lane] -to [get_clocks core_clk]
    set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$lane]
}

# Ring crossing
# Bound the ring bridge's functional paths to one period. They pass two-stage synchronizers, and no chain crosses,
# so hold between the domains is not a constraint.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
