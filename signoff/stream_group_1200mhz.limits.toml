# stream group partition of the 1.2 GHz speed grade: the design, outline and targets of the
# 1.0 GHz part, with the core clock at 1.2 GHz
kind = "block"
kit = "asap7"
cells = 52000

[limits]
# The specification's 3% static drop per rail, split as in the 1.0 GHz part: 0.5% inside a
# partition and 2.5% at the top.
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the 1.0 GHz part's partition outline, 205 x 114 um
[[goal]]
figure = "die_area_um2"
max = 23370
