# Caprera-MLS sign-off limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 3.0

# Clocks

[[timing.clock]]
name = ["cclk*"]
modes = ["FULL", "COMPAT", "SHIFT"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lclk_a*"]
modes = ["FULL", "COMPAT", "SHIFT"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["lclk_b*"]
modes = ["FULL", "COMPAT", "SHIFT"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.048]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["FULL", "COMPAT", "SHIFT"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Link PHY word interfaces, east edge

[[timing.port]]
name = ["tx_*", "rx_*"]
modes = ["FULL", "COMPAT"]
input_pct = [0, 40]
output_pct = [0, 40]
load_ff = 4

# Manager streams, west edge

[[timing.port]]
name = ["wr_*", "rd_*", "eg_*"]
modes = ["FULL", "COMPAT"]
input_pct = [0, 50]
output_pct = [0, 50]
load_ff = 10

# Every port in scan shift

[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_pct = [0, 25]
output_pct = [0, 25]

# Register port and the rest

[[timing.port]]
name = ["*"]
modes = ["FULL", "COMPAT", "SHIFT"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload, lclk cycles per cell

[[goal]]
figure = "bench_write_cell_interval"
max = 2.0

[[goal]]
figure = "bench_read_cell_interval"
max = 2.0

# Outline at RTL freeze: 54% starting utilization of the frozen netlist outside the keep-out
# gives 223.56 x 289.44 um

[[goal]]
figure = "die_area_um2"
max = 64710
