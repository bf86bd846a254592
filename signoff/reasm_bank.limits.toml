kind = "block"
kit = "asap7"
# Planned size at HOLES = 3, the smallest accepted: 84,411 cells synthesized (bank-r5).
cells = 85000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.9 }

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

# Outline at 52% utilization: bank-r5's routed standard cells (13,347 um2) give 34,936 um2 of die.
# About 6% of cell area is added for the feedthrough and input-buffer registers of the revised top
# crossings, and 1% for B0's hold and slew cells, which must fit the same frozen outline.
[[goal]]
figure = "die_area_um2"
max = 37000
