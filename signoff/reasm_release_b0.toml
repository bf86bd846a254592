include = "signoff/reasm_release.limits.toml"
design = "designs/reasm_release.json"

# The frozen netlist is A0's; the layout is B0's.
[files]
synth = "build/release/results/asap7/reasm_release/base/1_2_yosys.v"
odb = "build/b0/release/results/asap7/reasm_release/base/6_final.odb"
gds = "build/b0/release/results/asap7/reasm_release/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_release_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_release_b0_shift.sdc"]

# Each port is registered at both ends. A crossing to bank 1 or 3 is a gap of at most 12 um, so the
# top keeps 600 ps of the cycle for the bank, the gap and skew. Reset and scan come from the
# top's registers beside the release and take the same budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The scanner, state-return and punt ports meet the die's pins across one margin: the
# specification's budget at the die pin and at least 100 ps for the top's wire. The scanner
# and state-return ports (400 and 450 ps at the die) take the 600 ps of a crossing above.
[[timing.port]]
name = ["punt_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The bench runs the whole block, so the banks' RAMs need their models too.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["ob0_info[7]", "ob1_info[7]", "ob2_info[7]", "ob3_info[7]"]
reason = "the top bit of the outbound info field is reserved and sent as zero"

# B0
# Hold uncertainty rises to 10 ps on clk. The data slew limit of 80 ps is set in the SDC, which the
# check 'electrical' holds every pin to.
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[frozen]
start = "build/release/results/asap7/reasm_release/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is an ECO on the routed A0 database: cells may be added, resized or Vt-swapped and a few moved, while ports, logic, the clock tree, pins and outline stay as they were. The SRAMs, the grid and the clock wiring are compared by scripts/check_frozen.py (make -f flow/b0.mk b0-frozen)"

[[goal]]
figure = "cells_removed"
max = 0

# Legalization may move at most 2% of A0's cells.
[[goal]]
figure = "moved_share"
value = "cells_moved / (placed_cells - cells_added)"
max = 0.02
