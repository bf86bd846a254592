kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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

[[timing.port]]
name = ["punt_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["sr0_*", "sr1_*", "ps0_credit", "ps1_credit"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ps0_*", "ps1_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_accepted_beats_per_cycle"
min = 0.781

[[goal]]
figure = "bench_idle_latency_cycles"
max = 24

# Outline: 1.8 times as wide as tall around two rows of banks at 37,000 um2 and the release at
# 24,000 um2, with margins and gaps of at most 12 um.
[[goal]]
figure = "die_area_um2"
max = 199000
