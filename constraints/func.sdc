# Foulard-HDM functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 740.7 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name fclk$lane -period 800.0 [get_ports fclk$lane]
}
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -setup 24.0 [get_clocks {fclk0 fclk1 fclk2 fclk3}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Hold the scan controls inactive. The chains and the clock-gate test enables are exercised only in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# ADC lanes, against each lane's fclk at the pin
foreach lane {0 1 2 3} {
    set_input_delay -clock fclk$lane -max 660.0 [get_ports adc${lane}_data*]
    set_input_delay -clock fclk$lane -min 140.0 [get_ports adc${lane}_data*]
}

# Mean clock arrival at the registers of each clock, from which the other ports count
foreach clock {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk} {
    dict set arrival $clock [at_mean_arrival $clock]
}

# Core ports
set core_arrival [dict get $arrival core_clk]
set_output_delay {*}$core_arrival -max 370.0 [get_ports ter_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports ter_*]
set_output_delay {*}$core_arrival -max 300.0 [get_ports fec_*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports fec_*]
set_input_delay {*}$core_arrival -max 370.35 [get_ports {core_rst_n scan_mode scan_en}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {core_rst_n scan_mode scan_en}]

# Ring ports
set ring_arrival [dict get $arrival ring_clk]
set_input_delay {*}$ring_arrival -max 4500.0 [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_arrival -max 4500.0 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out_*]

# Scan ports, each on its chain's clock at half the period
set chain_clocks {fclk0 fclk1 fclk2 fclk3 ring_clk}
set half_period {fclk0 400.0 fclk1 400.0 fclk2 400.0 fclk3 400.0 ring_clk 5000.0 core_clk 370.35}
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 32} {incr chain} {
    set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
    dict lappend scan_inputs $clock "scan_in\[$chain\]"
    dict lappend scan_outputs $clock "scan_out\[$chain\]"
}
foreach clock [dict keys $scan_inputs] {
    set budget [dict get $half_period $clock]
    set_input_delay {*}[dict get $arrival $clock] -max $budget [get_ports [dict get $scan_inputs $clock]]
    set_input_delay {*}[dict get $arrival $clock] -min 0.0 [get_ports [dict get $scan_inputs $clock]]
    set_output_delay {*}[dict get $arrival $clock] -max $budget [get_ports [dict get $scan_outputs $clock]]
    set_output_delay {*}[dict get $arrival $clock] -min 0.0 [get_ports [dict get $scan_outputs $clock]]
}

# Lane crossings
# Bound each lane's paths to and from the core to one core period. The core reads a FIFO word only after its Gray
# write pointer has passed a two-stage synchronizer, and the reset request and acknowledge are synchronized too,
# so hold between the domains is not a constraint.
foreach lane {0 1 2 3} {
    set_max_delay 740.7 -ignore_clock_latency -from [get_clocks fclk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks fclk$lane] -to [get_clocks core_clk]
    set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fclk$lane]
}

# Ring crossing
# Bound the ring bridge's request, response and reset paths to one core period. Each passes a two-stage synchronizer
# in its receiving domain before it is used, so hold between the domains is not a constraint.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
