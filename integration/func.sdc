# Top level, functional mode

# Clocks, with the block's periods
create_clock -name core_clk -period 740.7 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name fclk$lane -period 800.0 [get_ports fclk$lane]
}
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Uncertainty
set_clock_uncertainty -setup 22.23 [get_clocks core_clk]
set_clock_uncertainty -setup 24.0 [get_clocks {fclk0 fclk1 fclk2 fclk3}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Drivers and loads
# The top's own ports get no delays, since only the paths between its registers and the block are read.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
# The block's arcs hold its own derates already, so its cell is taken out of them.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */foulard_hdm]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */foulard_hdm]
