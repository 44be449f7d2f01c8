# top level: AXI4 read master, reorder buffer, rescaler, servo, register port, four stream groups
kind = "block"
kit = "asap7"
cells = 34000

[limits]
# The specification bounds the static drop at 3% of the supply per rail: 2.5% at the top, from
# the bumps to the partitions' pins and the top's own cells, and 0.5% inside a partition.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification analyzes the drop with 3 mW per 256x256. power.macro_mw is added to the
# SRAM model's own power on the workload, which is not sure to reach 3 mW, so the whole 3 mW is
# added. Each partition counts with its own run's power.
[power.macro_mw]
fakeram7_256x256 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# outline fixed at the RTL freeze: a 1,010 x 146 um strip
[[goal]]
figure = "die_area_um2"
max = 147460
