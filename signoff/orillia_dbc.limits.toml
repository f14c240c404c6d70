# ORILLIA-DBC sign-off limits, from the block specification
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 48,000 cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 1.0             # bound on every clk-pclk crossing: one core period

# Clocks: the first entry that matches binds
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode, by edge
[[timing.port]]
name      = ["hc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["fab_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["rp*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = ["apb_*", "irq", "presetn"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# Host-path reset, synchronous to clk
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"

# Scan ports in functional mode, where scan_en holds them inactive
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# Clock pins and any other port in functional mode: driver and load only
[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

# Scan shift at 100 MHz: every port against the shift clocks
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64  = 3.0

# Throughput and host-path latency from the workload run
[[goal]]
figure = "bench_in_gbps"
min    = 28.8

[[goal]]
figure = "bench_out_gbps"
min    = 10.0

[[goal]]
figure = "bench_max_host_latency_cycles"
max    = 4

[[goal]]
figure = "bench_max_host_latency_spread_cycles"
max    = 0

# Outline fixed at RTL freeze: 53% starting utilization of the frozen netlist,
# core 217.08 x 108.54 um, die 225.72 x 112.86 um
[[goal]]
figure = "die_area_um2"
max    = 25475.0
