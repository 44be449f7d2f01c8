# stream group partition: four streams of one quad serializer
kind = "block"
kit = "asap7"
cells = 52000

[limits]
# The specification bounds the static drop at 3% of the supply per rail. It is split between
# the levels: 0.5% inside a partition, from its M6 pins to its cells, and 2.5% at the top, from
# the bumps to the partitions' pins and the top's own cells, so the sum keeps the bound.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The specification analyzes the drop with 1.5 mW per 256x128 and 0.8 mW per 256x64. No
# power.macro_mw is given: it would be added to the SRAM models' own power on the workload,
# 2.7 to 2.8 mW each, which already lies above those figures.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at the RTL freeze: 205 x 114 um, the partition's cells at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 23370
