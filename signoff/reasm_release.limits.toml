kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.4 }

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

# Outline at 54% utilization: release-r7's routed standard cells (10,716 um2) give 22,694 um2 of die.
# About 6% of cell area is added for the buffers of the longer outbound credit loops and of config,
# and 1% for B0's hold and slew cells, which must fit the same frozen outline.
[[goal]]
figure = "die_area_um2"
max = 24000
