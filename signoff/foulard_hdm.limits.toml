# Foulard-HDM: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# ceiling: twice the planned 84,000 instances
cells = 168000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeregfile_128x64 = 1.2

# Clocks. Shift-mode entries come first, since the first entry that matches binds.

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["fclk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
optional = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.02222]

[[timing.clock]]
name = ["fclk*"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports in the functional mode

[[timing.port]]
name = ["adc*_data*"]
modes = ["func"]
input_ns = [0.14, 0.66]
against = "pin"

[[timing.port]]
name = ["ter_*"]
modes = ["func"]
output_ns = [0.0, 0.37]
against = "mean"

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.30]
against = "mean"

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Ports in scan shift: the tester's budget

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput at the line rate of the four engines built: 5 GBd / 1.35 GHz = 3.704 soft symbols a cycle

[[goal]]
figure = "bench_soft_symbols_per_cycle"
min = 3.70

# Outline at RTL freeze: 62% utilization of the frozen netlist's cells (scan flip-flops at their scan area) and
# macros, a 202.716 x 304.02 um core in a 1.5:1 rectangle, and a 2.16 um margin: 207.036 x 308.34 = 63,837.5 um2

[[goal]]
figure = "die_area_um2"
max = 63840
