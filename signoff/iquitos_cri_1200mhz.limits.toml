# top level of the 1.2 GHz speed grade: the design, pins, outline and budgets of the 1.0 GHz
# part's base revision, with the core clock at 1.2 GHz
kind = "block"
kit = "asap7"
cells = 34000

[limits]
# The specification's 3% static drop per rail: 2.5% at the top and 0.5% inside a partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification analyzes the drop with 3 mW per 256x256, added whole to the SRAM model's
# own power on the workload. Each partition counts with its own run's power.
[power.macro_mw]
fakeram7_256x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The host fabric's and the PHY's own delays do not scale with the core clock, so the base
# revision's budgets stand in nanoseconds.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "vid_*"
modes = ["func"]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_line_rate_pct"
min = 100

[[goal]]
figure = "bench_underrun_lines"
max = 0

[[goal]]
figure = "bench_release_latency_cycles"
max = 7

[[goal]]
figure = "bench_release_latency_spread_cycles"
max = 0

# the 1.0 GHz part's die, a 1,010 x 146 um strip
[[goal]]
figure = "die_area_um2"
max = 147460
