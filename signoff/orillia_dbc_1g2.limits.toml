# ORILLIA-DBC 1.2 GHz grade sign-off limits: release 1.1's specification with
# the core clock at 833 ps and every port budget unchanged
kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 48,000 cells, since synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.833           # bound on every clk-pclk crossing: one core period

# Clocks: the first entry that matches binds
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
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

# Port budgets, functional mode, by edge: the chip's wiring to the block and
# the neighbours' share of each path are those of the 1.0 GHz grade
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

# Throughput and host-path latency from the workload run: IN at 90% of the
# 38.4 Gb/s port stream at 1.2 GHz, the rest as in the 1.0 GHz grade
[[goal]]
figure = "bench_in_gbps"
min    = 34.56

[[goal]]
figure = "bench_out_gbps"
min    = 10.0

[[goal]]
figure = "bench_max_host_latency_cycles"
max    = 4

[[goal]]
figure = "bench_max_host_latency_spread_cycles"
max    = 0

# The 1.0 GHz grade's outline, so that this grade drops into the same place
[[goal]]
figure = "die_area_um2"
max    = 25475.0
