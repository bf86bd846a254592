include = "signoff/reasm_top.limits.toml"
design = "design.json"
patience = 4

# The frozen netlist is A0's; the layout and the partitions' views are B0's.
[files]
synth = "build/top/results/asap7/reasm_top/base/1_2_yosys.v"
odb = "build/b0/top/results/asap7/reasm_top/base/6_final.odb"
gds = "build/b0/top/results/asap7/reasm_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_top_b0_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "reasm_bank"
lef = "build/b0/bank/abstract/reasm_bank.lef"
gds = "build/b0/bank/results/asap7/reasm_bank/base/6_final.gds"
lib = { slow = "build/b0/bank/abstract/reasm_bank_slow.lib", typical = "build/b0/bank/abstract/reasm_bank_typ.lib", fast = "build/b0/bank/abstract/reasm_bank_fast.lib" }

[[macro]]
name = "reasm_release"
lef = "build/b0/release/abstract/reasm_release.lef"
gds = "build/b0/release/results/asap7/reasm_release/base/6_final.gds"
lib = { slow = "build/b0/release/abstract/reasm_release_slow.lib", typical = "build/b0/release/abstract/reasm_release_typ.lib", fast = "build/b0/release/abstract/reasm_release_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched after global placement"

# B0
# Hold uncertainty rises to 10 ps on clk. The data slew limit of 80 ps is set in the SDC, which the
# check 'electrical' holds every pin to.
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.010, 0.030]

[frozen]
start = "build/top/results/asap7/reasm_top/base/6_final.odb"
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

# POWER
# The chip's M8 straps cross the block east-west, each rail every 21.6 um (VDD at 5.4 um, VSS at 16.2 um, then
# every 21.6 um); each crossing with one of our M7 straps of the same net is a feed point. The outline and straps are
# frozen in B0, so the list is A0's.
[power]
# VDD: 51 M7 straps x 14 chip straps
sources.VDD = [
  ["M7", 7.67, 5.4], ["M7", 18.47, 5.4], ["M7", 29.27, 5.4], ["M7", 40.07, 5.4], ["M7", 50.87, 5.4], ["M7", 61.67, 5.4],
  ["M7", 72.47, 5.4], ["M7", 83.27, 5.4], ["M7", 94.07, 5.4], ["M7", 104.87, 5.4], ["M7", 115.67, 5.4], ["M7", 126.47, 5.4],
  ["M7", 137.27, 5.4], ["M7", 148.07, 5.4], ["M7", 158.87, 5.4], ["M7", 169.67, 5.4], ["M7", 180.47, 5.4], ["M7", 191.27, 5.4],
  ["M7", 202.07, 5.4], ["M7", 212.87, 5.4], ["M7", 223.67, 5.4], ["M7", 234.47, 5.4], ["M7", 245.27, 5.4], ["M7", 256.07, 5.4],
  ["M7", 266.87, 5.4], ["M7", 277.67, 5.4], ["M7", 288.47, 5.4], ["M7", 299.27, 5.4], ["M7", 310.07, 5.4], ["M7", 320.87, 5.4],
  ["M7", 331.67, 5.4], ["M7", 342.47, 5.4], ["M7", 353.27, 5.4], ["M7", 364.07, 5.4], ["M7", 374.87, 5.4], ["M7", 385.67, 5.4],
  ["M7", 396.47, 5.4], ["M7", 407.27, 5.4], ["M7", 418.07, 5.4], ["M7", 428.87, 5.4], ["M7", 439.67, 5.4], ["M7", 450.47, 5.4],
  ["M7", 461.27, 5.4], ["M7", 472.07, 5.4], ["M7", 482.87, 5.4], ["M7", 493.67, 5.4], ["M7", 504.47, 5.4], ["M7", 515.27, 5.4],
  ["M7", 526.07, 5.4], ["M7", 536.87, 5.4], ["M7", 547.67, 5.4], ["M7", 7.67, 27.0], ["M7", 18.47, 27.0], ["M7", 29.27, 27.0],
  ["M7", 40.07, 27.0], ["M7", 50.87, 27.0], ["M7", 61.67, 27.0], ["M7", 72.47, 27.0], ["M7", 83.27, 27.0], ["M7", 94.07, 27.0],
  ["M7", 104.87, 27.0], ["M7", 115.67, 27.0], ["M7", 126.47, 27.0], ["M7", 137.27, 27.0], ["M7", 148.07, 27.0], ["M7", 158.87, 27.0],
  ["M7", 169.67, 27.0], ["M7", 180.47, 27.0], ["M7", 191.27, 27.0], ["M7", 202.07, 27.0], ["M7", 212.87, 27.0], ["M7", 223.67, 27.0],
  ["M7", 234.47, 27.0], ["M7", 245.27, 27.0], ["M7", 256.07, 27.0], ["M7", 266.87, 27.0], ["M7", 277.67, 27.0], ["M7", 288.47, 27.0],
  ["M7", 299.27, 27.0], ["M7", 310.07, 27.0], ["M7", 320.87, 27.0], ["M7", 331.67, 27.0], ["M7", 342.47, 27.0], ["M7", 353.27, 27.0],
  ["M7", 364.07, 27.0], ["M7", 374.87, 27.0], ["M7", 385.67, 27.0], ["M7", 396.47, 27.0], ["M7", 407.27, 27.0], ["M7", 418.07, 27.0],
  ["M7", 428.87, 27.0], ["M7", 439.67, 27.0], ["M7", 450.47, 27.0], ["M7", 461.27, 27.0], ["M7", 472.07, 27.0], ["M7", 482.87, 27.0],
  ["M7", 493.67, 27.0], ["M7", 504.47, 27.0], ["M7", 515.27, 27.0], ["M7", 526.07, 27.0], ["M7", 536.87, 27.0], ["M7", 547.67, 27.0],
  ["M7", 7.67, 48.6], ["M7", 18.47, 48.6], ["M7", 29.27, 48.6], ["M7", 40.07, 48.6], ["M7", 50.87, 48.6], ["M7", 61.67, 48.6],
  ["M7", 72.47, 48.6], ["M7", 83.27, 48.6], ["M7", 94.07, 48.6], ["M7", 104.87, 48.6], ["M7", 115.67, 48.6], ["M7", 126.47, 48.6],
  ["M7", 137.27, 48.6], ["M7", 148.07, 48.6], ["M7", 158.87, 48.6], ["M7", 169.67, 48.6], ["M7", 180.47, 48.6], ["M7", 191.27, 48.6],
  ["M7", 202.07, 48.6], ["M7", 212.87, 48.6], ["M7", 223.67, 48.6], ["M7", 234.47, 48.6], ["M7", 245.27, 48.6], ["M7", 256.07, 48.6],
  ["M7", 266.87, 48.6], ["M7", 277.67, 48.6], ["M7", 288.47, 48.6], ["M7", 299.27, 48.6], ["M7", 310.07, 48.6], ["M7", 320.87, 48.6],
  ["M7", 331.67, 48.6], ["M7", 342.47, 48.6], ["M7", 353.27, 48.6], ["M7", 364.07, 48.6], ["M7", 374.87, 48.6], ["M7", 385.67, 48.6],
  ["M7", 396.47, 48.6], ["M7", 407.27, 48.6], ["M7", 418.07, 48.6], ["M7", 428.87, 48.6], ["M7", 439.67, 48.6], ["M7", 450.47, 48.6],
  ["M7", 461.27, 48.6], ["M7", 472.07, 48.6], ["M7", 482.87, 48.6], ["M7", 493.67, 48.6], ["M7", 504.47, 48.6], ["M7", 515.27, 48.6],
  ["M7", 526.07, 48.6], ["M7", 536.87, 48.6], ["M7", 547.67, 48.6], ["M7", 7.67, 70.2], ["M7", 18.47, 70.2], ["M7", 29.27, 70.2],
  ["M7", 40.07, 70.2], ["M7", 50.87, 70.2], ["M7", 61.67, 70.2], ["M7", 72.47, 70.2], ["M7", 83.27, 70.2], ["M7", 94.07, 70.2],
  ["M7", 104.87, 70.2], ["M7", 115.67, 70.2], ["M7", 126.47, 70.2], ["M7", 137.27, 70.2], ["M7", 148.07, 70.2], ["M7", 158.87, 70.2],
  ["M7", 169.67, 70.2], ["M7", 180.47, 70.2], ["M7", 191.27, 70.2], ["M7", 202.07, 70.2], ["M7", 212.87, 70.2], ["M7", 223.67, 70.2],
  ["M7", 234.47, 70.2], ["M7", 245.27, 70.2], ["M7", 256.07, 70.2], ["M7", 266.87, 70.2], ["M7", 277.67, 70.2], ["M7", 288.47, 70.2],
  ["M7", 299.27, 70.2], ["M7", 310.07, 70.2], ["M7", 320.87, 70.2], ["M7", 331.67, 70.2], ["M7", 342.47, 70.2], ["M7", 353.27, 70.2],
  ["M7", 364.07, 70.2], ["M7", 374.87, 70.2], ["M7", 385.67, 70.2], ["M7", 396.47, 70.2], ["M7", 407.27, 70.2], ["M7", 418.07, 70.2],
  ["M7", 428.87, 70.2], ["M7", 439.67, 70.2], ["M7", 450.47, 70.2], ["M7", 461.27, 70.2], ["M7", 472.07, 70.2], ["M7", 482.87, 70.2],
  ["M7", 493.67, 70.2], ["M7", 504.47, 70.2], ["M7", 515.27, 70.2], ["M7", 526.07, 70.2], ["M7", 536.87, 70.2], ["M7", 547.67, 70.2],
  ["M7", 7.67, 91.8], ["M7", 18.47, 91.8], ["M7", 29.27, 91.8], ["M7", 40.07, 91.8], ["M7", 50.87, 91.8], ["M7", 61.67, 91.8],
  ["M7", 72.47, 91.8], ["M7", 83.27, 91.8], ["M7", 94.07, 91.8], ["M7", 104.87, 91.8], ["M7", 115.67, 91.8], ["M7", 126.47, 91.8],
  ["M7", 137.27, 91.8], ["M7", 148.07, 91.8], ["M7", 158.87, 91.8], ["M7", 169.67, 91.8], ["M7", 180.47, 91.8], ["M7", 191.27, 91.8],
  ["M7", 202.07, 91.8], ["M7", 212.87, 91.8], ["M7", 223.67, 91.8], ["M7", 234.47, 91.8], ["M7", 245.27, 91.8], ["M7", 256.07, 91.8],
  ["M7", 266.87, 91.8], ["M7", 277.67, 91.8], ["M7", 288.47, 91.8], ["M7", 299.27, 91.8], ["M7", 310.07, 91.8], ["M7", 320.87, 91.8],
  ["M7", 331.67, 91.8], ["M7", 342.47, 91.8], ["M7", 353.27, 91.8], ["M7", 364.07, 91.8], ["M7", 374.87, 91.8], ["M7", 385.67, 91.8],
  ["M7", 396.47, 91.8], ["M7", 407.27, 91.8], ["M7", 418.07, 91.8], ["M7", 428.87, 91.8], ["M7", 439.67, 91.8], ["M7", 450.47, 91.8],
  ["M7", 461.27, 91.8], ["M7", 472.07, 91.8], ["M7", 482.87, 91.8], ["M7", 493.67, 91.8], ["M7", 504.47, 91.8], ["M7", 515.27, 91.8],
  ["M7", 526.07, 91.8], ["M7", 536.87, 91.8], ["M7", 547.67, 91.8], ["M7", 7.67, 113.4], ["M7", 18.47, 113.4], ["M7", 29.27, 113.4],
  ["M7", 40.07, 113.4], ["M7", 50.87, 113.4], ["M7", 61.67, 113.4], ["M7", 72.47, 113.4], ["M7", 83.27, 113.4], ["M7", 94.07, 113.4],
  ["M7", 104.87, 113.4], ["M7", 115.67, 113.4], ["M7", 126.47, 113.4], ["M7", 137.27, 113.4], ["M7", 148.07, 113.4], ["M7", 158.87, 113.4],
  ["M7", 169.67, 113.4], ["M7", 180.47, 113.4], ["M7", 191.27, 113.4], ["M7", 202.07, 113.4], ["M7", 212.87, 113.4], ["M7", 223.67, 113.4],
  ["M7", 234.47, 113.4], ["M7", 245.27, 113.4], ["M7", 256.07, 113.4], ["M7", 266.87, 113.4], ["M7", 277.67, 113.4], ["M7", 288.47, 113.4],
  ["M7", 299.27, 113.4], ["M7", 310.07, 113.4], ["M7", 320.87, 113.4], ["M7", 331.67, 113.4], ["M7", 342.47, 113.4], ["M7", 353.27, 113.4],
  ["M7", 364.07, 113.4], ["M7", 374.87, 113.4], ["M7", 385.67, 113.4], ["M7", 396.47, 113.4], ["M7", 407.27, 113.4], ["M7", 418.07, 113.4],
  ["M7", 428.87, 113.4], ["M7", 439.67, 113.4], ["M7", 450.47, 113.4], ["M7", 461.27, 113.4], ["M7", 472.07, 113.4], ["M7", 482.87, 113.4],
  ["M7", 493.67, 113.4], ["M7", 504.47, 113.4], ["M7", 515.27, 113.4], ["M7", 526.07, 113.4], ["M7", 536.87, 113.4], ["M7", 547.67, 113.4],
  ["M7", 7.67, 135.0], ["M7", 18.47, 135.0], ["M7", 29.27, 135.0], ["M7", 40.07, 135.0], ["M7", 50.87, 135.0], ["M7", 61.67, 135.0],
  ["M7", 72.47, 135.0], ["M7", 83.27, 135.0], ["M7", 94.07, 135.0], ["M7", 104.87, 135.0], ["M7", 115.67, 135.0], ["M7", 126.47, 135.0],
  ["M7", 137.27, 135.0], ["M7", 148.07, 135.0], ["M7", 158.87, 135.0], ["M7", 169.67, 135.0], ["M7", 180.47, 135.0], ["M7", 191.27, 135.0],
  ["M7", 202.07, 135.0], ["M7", 212.87, 135.0], ["M7", 223.67, 135.0], ["M7", 234.47, 135.0], ["M7", 245.27, 135.0], ["M7", 256.07, 135.0],
  ["M7", 266.87, 135.0], ["M7", 277.67, 135.0], ["M7", 288.47, 135.0], ["M7", 299.27, 135.0], ["M7", 310.07, 135.0], ["M7", 320.87, 135.0],
  ["M7", 331.67, 135.0], ["M7", 342.47, 135.0], ["M7", 353.27, 135.0], ["M7", 364.07, 135.0], ["M7", 374.87, 135.0], ["M7", 385.67, 135.0],
  ["M7", 396.47, 135.0], ["M7", 407.27, 135.0], ["M7", 418.07, 135.0], ["M7", 428.87, 135.0], ["M7", 439.67, 135.0], ["M7", 450.47, 135.0],
  ["M7", 461.27, 135.0], ["M7", 472.07, 135.0], ["M7", 482.87, 135.0], ["M7", 493.67, 135.0], ["M7", 504.47, 135.0], ["M7", 515.27, 135.0],
  ["M7", 526.07, 135.0], ["M7", 536.87, 135.0], ["M7", 547.67, 135.0], ["M7", 7.67, 156.6], ["M7", 18.47, 156.6], ["M7", 29.27, 156.6],
  ["M7", 40.07, 156.6], ["M7", 50.87, 156.6], ["M7", 61.67, 156.6], ["M7", 72.47, 156.6], ["M7", 83.27, 156.6], ["M7", 94.07, 156.6],
  ["M7", 104.87, 156.6], ["M7", 115.67, 156.6], ["M7", 126.47, 156.6], ["M7", 137.27, 156.6], ["M7", 148.07, 156.6], ["M7", 158.87, 156.6],
  ["M7", 169.67, 156.6], ["M7", 180.47, 156.6], ["M7", 191.27, 156.6], ["M7", 202.07, 156.6], ["M7", 212.87, 156.6], ["M7", 223.67, 156.6],
  ["M7", 234.47, 156.6], ["M7", 245.27, 156.6], ["M7", 256.07, 156.6], ["M7", 266.87, 156.6], ["M7", 277.67, 156.6], ["M7", 288.47, 156.6],
  ["M7", 299.27, 156.6], ["M7", 310.07, 156.6], ["M7", 320.87, 156.6], ["M7", 331.67, 156.6], ["M7", 342.47, 156.6], ["M7", 353.27, 156.6],
  ["M7", 364.07, 156.6], ["M7", 374.87, 156.6], ["M7", 385.67, 156.6], ["M7", 396.47, 156.6], ["M7", 407.27, 156.6], ["M7", 418.07, 156.6],
  ["M7", 428.87, 156.6], ["M7", 439.67, 156.6], ["M7", 450.47, 156.6], ["M7", 461.27, 156.6], ["M7", 472.07, 156.6], ["M7", 482.87, 156.6],
  ["M7", 493.67, 156.6], ["M7", 504.47, 156.6], ["M7", 515.27, 156.6], ["M7", 526.07, 156.6], ["M7", 536.87, 156.6], ["M7", 547.67, 156.6],
  ["M7", 7.67, 178.2], ["M7", 18.47, 178.2], ["M7", 29.27, 178.2], ["M7", 40.07, 178.2], ["M7", 50.87, 178.2], ["M7", 61.67, 178.2],
  ["M7", 72.47, 178.2], ["M7", 83.27, 178.2], ["M7", 94.07, 178.2], ["M7", 104.87, 178.2], ["M7", 115.67, 178.2], ["M7", 126.47, 178.2],
  ["M7", 137.27, 178.2], ["M7", 148.07, 178.2], ["M7", 158.87, 178.2], ["M7", 169.67, 178.2], ["M7", 180.47, 178.2], ["M7", 191.27, 178.2],
  ["M7", 202.07, 178.2], ["M7", 212.87, 178.2], ["M7", 223.67, 178.2], ["M7", 234.47, 178.2], ["M7", 245.27, 178.2], ["M7", 256.07, 178.2],
  ["M7", 266.87, 178.2], ["M7", 277.67, 178.2], ["M7", 288.47, 178.2], ["M7", 299.27, 178.2], ["M7", 310.07, 178.2], ["M7", 320.87, 178.2],
  ["M7", 331.67, 178.2], ["M7", 342.47, 178.2], ["M7", 353.27, 178.2], ["M7", 364.07, 178.2], ["M7", 374.87, 178.2], ["M7", 385.67, 178.2],
  ["M7", 396.47, 178.2], ["M7", 407.27, 178.2], ["M7", 418.07, 178.2], ["M7", 428.87, 178.2], ["M7", 439.67, 178.2], ["M7", 450.47, 178.2],
  ["M7", 461.27, 178.2], ["M7", 472.07, 178.2], ["M7", 482.87, 178.2], ["M7", 493.67, 178.2], ["M7", 504.47, 178.2], ["M7", 515.27, 178.2],
  ["M7", 526.07, 178.2], ["M7", 536.87, 178.2], ["M7", 547.67, 178.2], ["M7", 7.67, 199.8], ["M7", 18.47, 199.8], ["M7", 29.27, 199.8],
  ["M7", 40.07, 199.8], ["M7", 50.87, 199.8], ["M7", 61.67, 199.8], ["M7", 72.47, 199.8], ["M7", 83.27, 199.8], ["M7", 94.07, 199.8],
  ["M7", 104.87, 199.8], ["M7", 115.67, 199.8], ["M7", 126.47, 199.8], ["M7", 137.27, 199.8], ["M7", 148.07, 199.8], ["M7", 158.87, 199.8],
  ["M7", 169.67, 199.8], ["M7", 180.47, 199.8], ["M7", 191.27, 199.8], ["M7", 202.07, 199.8], ["M7", 212.87, 199.8], ["M7", 223.67, 199.8],
  ["M7", 234.47, 199.8], ["M7", 245.27, 199.8], ["M7", 256.07, 199.8], ["M7", 266.87, 199.8], ["M7", 277.67, 199.8], ["M7", 288.47, 199.8],
  ["M7", 299.27, 199.8], ["M7", 310.07, 199.8], ["M7", 320.87, 199.8], ["M7", 331.67, 199.8], ["M7", 342.47, 199.8], ["M7", 353.27, 199.8],
  ["M7", 364.07, 199.8], ["M7", 374.87, 199.8], ["M7", 385.67, 199.8], ["M7", 396.47, 199.8], ["M7", 407.27, 199.8], ["M7", 418.07, 199.8],
  ["M7", 428.87, 199.8], ["M7", 439.67, 199.8], ["M7", 450.47, 199.8], ["M7", 461.27, 199.8], ["M7", 472.07, 199.8], ["M7", 482.87, 199.8],
  ["M7", 493.67, 199.8], ["M7", 504.47, 199.8], ["M7", 515.27, 199.8], ["M7", 526.07, 199.8], ["M7", 536.87, 199.8], ["M7", 547.67, 199.8],
  ["M7", 7.67, 221.4], ["M7", 18.47, 221.4], ["M7", 29.27, 221.4], ["M7", 40.07, 221.4], ["M7", 50.87, 221.4], ["M7", 61.67, 221.4],
  ["M7", 72.47, 221.4], ["M7", 83.27, 221.4], ["M7", 94.07, 221.4], ["M7", 104.87, 221.4], ["M7", 115.67, 221.4], ["M7", 126.47, 221.4],
  ["M7", 137.27, 221.4], ["M7", 148.07, 221.4], ["M7", 158.87, 221.4], ["M7", 169.67, 221.4], ["M7", 180.47, 221.4], ["M7", 191.27, 221.4],
  ["M7", 202.07, 221.4], ["M7", 212.87, 221.4], ["M7", 223.67, 221.4], ["M7", 234.47, 221.4], ["M7", 245.27, 221.4], ["M7", 256.07, 221.4],
  ["M7", 266.87, 221.4], ["M7", 277.67, 221.4], ["M7", 288.47, 221.4], ["M7", 299.27, 221.4], ["M7", 310.07, 221.4], ["M7", 320.87, 221.4],
  ["M7", 331.67, 221.4], ["M7", 342.47, 221.4], ["M7", 353.27, 221.4], ["M7", 364.07, 221.4], ["M7", 374.87, 221.4], ["M7", 385.67, 221.4],
  ["M7", 396.47, 221.4], ["M7", 407.27, 221.4], ["M7", 418.07, 221.4], ["M7", 428.87, 221.4], ["M7", 439.67, 221.4], ["M7", 450.47, 221.4],
  ["M7", 461.27, 221.4], ["M7", 472.07, 221.4], ["M7", 482.87, 221.4], ["M7", 493.67, 221.4], ["M7", 504.47, 221.4], ["M7", 515.27, 221.4],
  ["M7", 526.07, 221.4], ["M7", 536.87, 221.4], ["M7", 547.67, 221.4], ["M7", 7.67, 243.0], ["M7", 18.47, 243.0], ["M7", 29.27, 243.0],
  ["M7", 40.07, 243.0], ["M7", 50.87, 243.0], ["M7", 61.67, 243.0], ["M7", 72.47, 243.0], ["M7", 83.27, 243.0], ["M7", 94.07, 243.0],
  ["M7", 104.87, 243.0], ["M7", 115.67, 243.0], ["M7", 126.47, 243.0], ["M7", 137.27, 243.0], ["M7", 148.07, 243.0], ["M7", 158.87, 243.0],
  ["M7", 169.67, 243.0], ["M7", 180.47, 243.0], ["M7", 191.27, 243.0], ["M7", 202.07, 243.0], ["M7", 212.87, 243.0], ["M7", 223.67, 243.0],
  ["M7", 234.47, 243.0], ["M7", 245.27, 243.0], ["M7", 256.07, 243.0], ["M7", 266.87, 243.0], ["M7", 277.67, 243.0], ["M7", 288.47, 243.0],
  ["M7", 299.27, 243.0], ["M7", 310.07, 243.0], ["M7", 320.87, 243.0], ["M7", 331.67, 243.0], ["M7", 342.47, 243.0], ["M7", 353.27, 243.0],
  ["M7", 364.07, 243.0], ["M7", 374.87, 243.0], ["M7", 385.67, 243.0], ["M7", 396.47, 243.0], ["M7", 407.27, 243.0], ["M7", 418.07, 243.0],
  ["M7", 428.87, 243.0], ["M7", 439.67, 243.0], ["M7", 450.47, 243.0], ["M7", 461.27, 243.0], ["M7", 472.07, 243.0], ["M7", 482.87, 243.0],
  ["M7", 493.67, 243.0], ["M7", 504.47, 243.0], ["M7", 515.27, 243.0], ["M7", 526.07, 243.0], ["M7", 536.87, 243.0], ["M7", 547.67, 243.0],
  ["M7", 7.67, 264.6], ["M7", 18.47, 264.6], ["M7", 29.27, 264.6], ["M7", 40.07, 264.6], ["M7", 50.87, 264.6], ["M7", 61.67, 264.6],
  ["M7", 72.47, 264.6], ["M7", 83.27, 264.6], ["M7", 94.07, 264.6], ["M7", 104.87, 264.6], ["M7", 115.67, 264.6], ["M7", 126.47, 264.6],
  ["M7", 137.27, 264.6], ["M7", 148.07, 264.6], ["M7", 158.87, 264.6], ["M7", 169.67, 264.6], ["M7", 180.47, 264.6], ["M7", 191.27, 264.6],
  ["M7", 202.07, 264.6], ["M7", 212.87, 264.6], ["M7", 223.67, 264.6], ["M7", 234.47, 264.6], ["M7", 245.27, 264.6], ["M7", 256.07, 264.6],
  ["M7", 266.87, 264.6], ["M7", 277.67, 264.6], ["M7", 288.47, 264.6], ["M7", 299.27, 264.6], ["M7", 310.07, 264.6], ["M7", 320.87, 264.6],
  ["M7", 331.67, 264.6], ["M7", 342.47, 264.6], ["M7", 353.27, 264.6], ["M7", 364.07, 264.6], ["M7", 374.87, 264.6], ["M7", 385.67, 264.6],
  ["M7", 396.47, 264.6], ["M7", 407.27, 264.6], ["M7", 418.07, 264.6], ["M7", 428.87, 264.6], ["M7", 439.67, 264.6], ["M7", 450.47, 264.6],
  ["M7", 461.27, 264.6], ["M7", 472.07, 264.6], ["M7", 482.87, 264.6], ["M7", 493.67, 264.6], ["M7", 504.47, 264.6], ["M7", 515.27, 264.6],
  ["M7", 526.07, 264.6], ["M7", 536.87, 264.6], ["M7", 547.67, 264.6], ["M7", 7.67, 286.2], ["M7", 18.47, 286.2], ["M7", 29.27, 286.2],
  ["M7", 40.07, 286.2], ["M7", 50.87, 286.2], ["M7", 61.67, 286.2], ["M7", 72.47, 286.2], ["M7", 83.27, 286.2], ["M7", 94.07, 286.2],
  ["M7", 104.87, 286.2], ["M7", 115.67, 286.2], ["M7", 126.47, 286.2], ["M7", 137.27, 286.2], ["M7", 148.07, 286.2], ["M7", 158.87, 286.2],
  ["M7", 169.67, 286.2], ["M7", 180.47, 286.2], ["M7", 191.27, 286.2], ["M7", 202.07, 286.2], ["M7", 212.87, 286.2], ["M7", 223.67, 286.2],
  ["M7", 234.47, 286.2], ["M7", 245.27, 286.2], ["M7", 256.07, 286.2], ["M7", 266.87, 286.2], ["M7", 277.67, 286.2], ["M7", 288.47, 286.2],
  ["M7", 299.27, 286.2], ["M7", 310.07, 286.2], ["M7", 320.87, 286.2], ["M7", 331.67, 286.2], ["M7", 342.47, 286.2], ["M7", 353.27, 286.2],
  ["M7", 364.07, 286.2], ["M7", 374.87, 286.2], ["M7", 385.67, 286.2], ["M7", 396.47, 286.2], ["M7", 407.27, 286.2], ["M7", 418.07, 286.2],
  ["M7", 428.87, 286.2], ["M7", 439.67, 286.2], ["M7", 450.47, 286.2], ["M7", 461.27, 286.2], ["M7", 472.07, 286.2], ["M7", 482.87, 286.2],
  ["M7", 493.67, 286.2], ["M7", 504.47, 286.2], ["M7", 515.27, 286.2], ["M7", 526.07, 286.2], ["M7", 536.87, 286.2], ["M7", 547.67, 286.2],
]
# VSS: 53 M7 straps x 14 chip straps
sources.VSS = [
  ["M7", 2.27, 16.2], ["M7", 13.07, 16.2], ["M7", 23.87, 16.2], ["M7", 34.67, 16.2], ["M7", 45.47, 16.2], ["M7", 56.27, 16.2],
  ["M7", 67.07, 16.2], ["M7", 77.87, 16.2], ["M7", 88.67, 16.2], ["M7", 99.47, 16.2], ["M7", 110.27, 16.2], ["M7", 121.07, 16.2],
  ["M7", 131.87, 16.2], ["M7", 142.67, 16.2], ["M7", 153.47, 16.2], ["M7", 164.27, 16.2], ["M7", 175.07, 16.2], ["M7", 185.87, 16.2],
  ["M7", 196.67, 16.2], ["M7", 207.47, 16.2], ["M7", 218.27, 16.2], ["M7", 229.07, 16.2], ["M7", 239.87, 16.2], ["M7", 250.67, 16.2],
  ["M7", 261.47, 16.2], ["M7", 272.27, 16.2], ["M7", 283.07, 16.2], ["M7", 293.87, 16.2], ["M7", 304.67, 16.2], ["M7", 315.47, 16.2],
  ["M7", 326.27, 16.2], ["M7", 337.07, 16.2], ["M7", 347.87, 16.2], ["M7", 358.67, 16.2], ["M7", 369.47, 16.2], ["M7", 380.27, 16.2],
  ["M7", 391.07, 16.2], ["M7", 401.87, 16.2], ["M7", 412.67, 16.2], ["M7", 423.47, 16.2], ["M7", 434.27, 16.2], ["M7", 445.07, 16.2],
  ["M7", 455.87, 16.2], ["M7", 466.67, 16.2], ["M7", 477.47, 16.2], ["M7", 481.36, 16.2], ["M7", 481.424, 16.2], ["M7", 488.27, 16.2],
  ["M7", 499.07, 16.2], ["M7", 509.87, 16.2], ["M7", 520.67, 16.2], ["M7", 531.47, 16.2], ["M7", 542.27, 16.2], ["M7", 2.27, 37.8],
  ["M7", 13.07, 37.8], ["M7", 23.87, 37.8], ["M7", 34.67, 37.8], ["M7", 45.47, 37.8], ["M7", 56.27, 37.8], ["M7", 67.07, 37.8],
  ["M7", 77.87, 37.8], ["M7", 88.67, 37.8], ["M7", 99.47, 37.8], ["M7", 110.27, 37.8], ["M7", 121.07, 37.8], ["M7", 131.87, 37.8],
  ["M7", 142.67, 37.8], ["M7", 153.47, 37.8], ["M7", 164.27, 37.8], ["M7", 175.07, 37.8], ["M7", 185.87, 37.8], ["M7", 196.67, 37.8],
  ["M7", 207.47, 37.8], ["M7", 218.27, 37.8], ["M7", 229.07, 37.8], ["M7", 239.87, 37.8], ["M7", 250.67, 37.8], ["M7", 261.47, 37.8],
  ["M7", 272.27, 37.8], ["M7", 283.07, 37.8], ["M7", 293.87, 37.8], ["M7", 304.67, 37.8], ["M7", 315.47, 37.8], ["M7", 326.27, 37.8],
  ["M7", 337.07, 37.8], ["M7", 347.87, 37.8], ["M7", 358.67, 37.8], ["M7", 369.47, 37.8], ["M7", 380.27, 37.8], ["M7", 391.07, 37.8],
  ["M7", 401.87, 37.8], ["M7", 412.67, 37.8], ["M7", 423.47, 37.8], ["M7", 434.27, 37.8], ["M7", 445.07, 37.8], ["M7", 455.87, 37.8],
  ["M7", 466.67, 37.8], ["M7", 477.47, 37.8], ["M7", 481.36, 37.8], ["M7", 481.424, 37.8], ["M7", 488.27, 37.8], ["M7", 499.07, 37.8],
  ["M7", 509.87, 37.8], ["M7", 520.67, 37.8], ["M7", 531.47, 37.8], ["M7", 542.27, 37.8], ["M7", 2.27, 59.4], ["M7", 13.07, 59.4],
  ["M7", 23.87, 59.4], ["M7", 34.67, 59.4], ["M7", 45.47, 59.4], ["M7", 56.27, 59.4], ["M7", 67.07, 59.4], ["M7", 77.87, 59.4],
  ["M7", 88.67, 59.4], ["M7", 99.47, 59.4], ["M7", 110.27, 59.4], ["M7", 121.07, 59.4], ["M7", 131.87, 59.4], ["M7", 142.67, 59.4],
  ["M7", 153.47, 59.4], ["M7", 164.27, 59.4], ["M7", 175.07, 59.4], ["M7", 185.87, 59.4], ["M7", 196.67, 59.4], ["M7", 207.47, 59.4],
  ["M7", 218.27, 59.4], ["M7", 229.07, 59.4], ["M7", 239.87, 59.4], ["M7", 250.67, 59.4], ["M7", 261.47, 59.4], ["M7", 272.27, 59.4],
  ["M7", 283.07, 59.4], ["M7", 293.87, 59.4], ["M7", 304.67, 59.4], ["M7", 315.47, 59.4], ["M7", 326.27, 59.4], ["M7", 337.07, 59.4],
  ["M7", 347.87, 59.4], ["M7", 358.67, 59.4], ["M7", 369.47, 59.4], ["M7", 380.27, 59.4], ["M7", 391.07, 59.4], ["M7", 401.87, 59.4],
  ["M7", 412.67, 59.4], ["M7", 423.47, 59.4], ["M7", 434.27, 59.4], ["M7", 445.07, 59.4], ["M7", 455.87, 59.4], ["M7", 466.67, 59.4],
  ["M7", 477.47, 59.4], ["M7", 481.36, 59.4], ["M7", 481.424, 59.4], ["M7", 488.27, 59.4], ["M7", 499.07, 59.4], ["M7", 509.87, 59.4],
  ["M7", 520.67, 59.4], ["M7", 531.47, 59.4], ["M7", 542.27, 59.4], ["M7", 2.27, 81.0], ["M7", 13.07, 81.0], ["M7", 23.87, 81.0],
  ["M7", 34.67, 81.0], ["M7", 45.47, 81.0], ["M7", 56.27, 81.0], ["M7", 67.07, 81.0], ["M7", 77.87, 81.0], ["M7", 88.67, 81.0],
  ["M7", 99.47, 81.0], ["M7", 110.27, 81.0], ["M7", 121.07, 81.0], ["M7", 131.87, 81.0], ["M7", 142.67, 81.0], ["M7", 153.47, 81.0],
  ["M7", 164.27, 81.0], ["M7", 175.07, 81.0], ["M7", 185.87, 81.0], ["M7", 196.67, 81.0], ["M7", 207.47, 81.0], ["M7", 218.27, 81.0],
  ["M7", 229.07, 81.0], ["M7", 239.87, 81.0], ["M7", 250.67, 81.0], ["M7", 261.47, 81.0], ["M7", 272.27, 81.0], ["M7", 283.07, 81.0],
  ["M7", 293.87, 81.0], ["M7", 304.67, 81.0], ["M7", 315.47, 81.0], ["M7", 326.27, 81.0], ["M7", 337.07, 81.0], ["M7", 347.87, 81.0],
  ["M7", 358.67, 81.0], ["M7", 369.47, 81.0], ["M7", 380.27, 81.0], ["M7", 391.07, 81.0], ["M7", 401.87, 81.0], ["M7", 412.67, 81.0],
  ["M7", 423.47, 81.0], ["M7", 434.27, 81.0], ["M7", 445.07, 81.0], ["M7", 455.87, 81.0], ["M7", 466.67, 81.0], ["M7", 477.47, 81.0],
  ["M7", 481.36, 81.0], ["M7", 481.424, 81.0], ["M7", 488.27, 81.0], ["M7", 499.07, 81.0], ["M7", 509.87, 81.0], ["M7", 520.67, 81.0],
  ["M7", 531.47, 81.0], ["M7", 542.27, 81.0], ["M7", 2.27, 102.6], ["M7", 13.07, 102.6], ["M7", 23.87, 102.6], ["M7", 34.67, 102.6],
  ["M7", 45.47, 102.6], ["M7", 56.27, 102.6], ["M7", 67.07, 102.6], ["M7", 77.87, 102.6], ["M7", 88.67, 102.6], ["M7", 99.47, 102.6],
  ["M7", 110.27, 102.6], ["M7", 121.07, 102.6], ["M7", 131.87, 102.6], ["M7", 142.67, 102.6], ["M7", 153.47, 102.6], ["M7", 164.27, 102.6],
  ["M7", 175.07, 102.6], ["M7", 185.87, 102.6], ["M7", 196.67, 102.6], ["M7", 207.47, 102.6], ["M7", 218.27, 102.6], ["M7", 229.07, 102.6],
  ["M7", 239.87, 102.6], ["M7", 250.67, 102.6], ["M7", 261.47, 102.6], ["M7", 272.27, 102.6], ["M7", 283.07, 102.6], ["M7", 293.87, 102.6],
  ["M7", 304.67, 102.6], ["M7", 315.47, 102.6], ["M7", 326.27, 102.6], ["M7", 337.07, 102.6], ["M7", 347.87, 102.6], ["M7", 358.67, 102.6],
  ["M7", 369.47, 102.6], ["M7", 380.27, 102.6], ["M7", 391.07, 102.6], ["M7", 401.87, 102.6], ["M7", 412.67, 102.6], ["M7", 423.47, 102.6],
  ["M7", 434.27, 102.6], ["M7", 445.07, 102.6], ["M7", 455.87, 102.6], ["M7", 466.67, 102.6], ["M7", 477.47, 102.6], ["M7", 481.36, 102.6],
  ["M7", 481.424, 102.6], ["M7", 488.27, 102.6], ["M7", 499.07, 102.6], ["M7", 509.87, 102.6], ["M7", 520.67, 102.6], ["M7", 531.47, 102.6],
  ["M7", 542.27, 102.6], ["M7", 2.27, 124.2], ["M7", 13.07, 124.2], ["M7", 23.87, 124.2], ["M7", 34.67, 124.2], ["M7", 45.47, 124.2],
  ["M7", 56.27, 124.2], ["M7", 67.07, 124.2], ["M7", 77.87, 124.2], ["M7", 88.67, 124.2], ["M7", 99.47, 124.2], ["M7", 110.27, 124.2],
  ["M7", 121.07, 124.2], ["M7", 131.87, 124.2], ["M7", 142.67, 124.2], ["M7", 153.47, 124.2], ["M7", 164.27, 124.2], ["M7", 175.07, 124.2],
  ["M7", 185.87, 124.2], ["M7", 196.67, 124.2], ["M7", 207.47, 124.2], ["M7", 218.27, 124.2], ["M7", 229.07, 124.2], ["M7", 239.87, 124.2],
  ["M7", 250.67, 124.2], ["M7", 261.47, 124.2], ["M7", 272.27, 124.2], ["M7", 283.07, 124.2], ["M7", 293.87, 124.2], ["M7", 304.67, 124.2],
  ["M7", 315.47, 124.2], ["M7", 326.27, 124.2], ["M7", 337.07, 124.2], ["M7", 347.87, 124.2], ["M7", 358.67, 124.2], ["M7", 369.47, 124.2],
  ["M7", 380.27, 124.2], ["M7", 391.07, 124.2], ["M7", 401.87, 124.2], ["M7", 412.67, 124.2], ["M7", 423.47, 124.2], ["M7", 434.27, 124.2],
  ["M7", 445.07, 124.2], ["M7", 455.87, 124.2], ["M7", 466.67, 124.2], ["M7", 477.47, 124.2], ["M7", 481.36, 124.2], ["M7", 481.424, 124.2],
  ["M7", 488.27, 124.2], ["M7", 499.07, 124.2], ["M7", 509.87, 124.2], ["M7", 520.67, 124.2], ["M7", 531.47, 124.2], ["M7", 542.27, 124.2],
  ["M7", 2.27, 145.8], ["M7", 13.07, 145.8], ["M7", 23.87, 145.8], ["M7", 34.67, 145.8], ["M7", 45.47, 145.8], ["M7", 56.27, 145.8],
  ["M7", 67.07, 145.8], ["M7", 77.87, 145.8], ["M7", 88.67, 145.8], ["M7", 99.47, 145.8], ["M7", 110.27, 145.8], ["M7", 121.07, 145.8],
  ["M7", 131.87, 145.8], ["M7", 142.67, 145.8], ["M7", 153.47, 145.8], ["M7", 164.27, 145.8], ["M7", 175.07, 145.8], ["M7", 185.87, 145.8],
  ["M7", 196.67, 145.8], ["M7", 207.47, 145.8], ["M7", 218.27, 145.8], ["M7", 229.07, 145.8], ["M7", 239.87, 145.8], ["M7", 250.67, 145.8],
  ["M7", 261.47, 145.8], ["M7", 272.27, 145.8], ["M7", 283.07, 145.8], ["M7", 293.87, 145.8], ["M7", 304.67, 145.8], ["M7", 315.47, 145.8],
  ["M7", 326.27, 145.8], ["M7", 337.07, 145.8], ["M7", 347.87, 145.8], ["M7", 358.67, 145.8], ["M7", 369.47, 145.8], ["M7", 380.27, 145.8],
  ["M7", 391.07, 145.8], ["M7", 401.87, 145.8], ["M7", 412.67, 145.8], ["M7", 423.47, 145.8], ["M7", 434.27, 145.8], ["M7", 445.07, 145.8],
  ["M7", 455.87, 145.8], ["M7", 466.67, 145.8], ["M7", 477.47, 145.8], ["M7", 481.36, 145.8], ["M7", 481.424, 145.8], ["M7", 488.27, 145.8],
  ["M7", 499.07, 145.8], ["M7", 509.87, 145.8], ["M7", 520.67, 145.8], ["M7", 531.47, 145.8], ["M7", 542.27, 145.8], ["M7", 2.27, 167.4],
  ["M7", 13.07, 167.4], ["M7", 23.87, 167.4], ["M7", 34.67, 167.4], ["M7", 45.47, 167.4], ["M7", 56.27, 167.4], ["M7", 67.07, 167.4],
  ["M7", 77.87, 167.4], ["M7", 88.67, 167.4], ["M7", 99.47, 167.4], ["M7", 110.27, 167.4], ["M7", 121.07, 167.4], ["M7", 131.87, 167.4],
  ["M7", 142.67, 167.4], ["M7", 153.47, 167.4], ["M7", 164.27, 167.4], ["M7", 175.07, 167.4], ["M7", 185.87, 167.4], ["M7", 196.67, 167.4],
  ["M7", 207.47, 167.4], ["M7", 218.27, 167.4], ["M7", 229.07, 167.4], ["M7", 239.87, 167.4], ["M7", 250.67, 167.4], ["M7", 261.47, 167.4],
  ["M7", 272.27, 167.4], ["M7", 283.07, 167.4], ["M7", 293.87, 167.4], ["M7", 304.67, 167.4], ["M7", 315.47, 167.4], ["M7", 326.27, 167.4],
  ["M7", 337.07, 167.4], ["M7", 347.87, 167.4], ["M7", 358.67, 167.4], ["M7", 369.47, 167.4], ["M7", 380.27, 167.4], ["M7", 391.07, 167.4],
  ["M7", 401.87, 167.4], ["M7", 412.67, 167.4], ["M7", 423.47, 167.4], ["M7", 434.27, 167.4], ["M7", 445.07, 167.4], ["M7", 455.87, 167.4],
  ["M7", 466.67, 167.4], ["M7", 477.47, 167.4], ["M7", 481.36, 167.4], ["M7", 481.424, 167.4], ["M7", 488.27, 167.4], ["M7", 499.07, 167.4],
  ["M7", 509.87, 167.4], ["M7", 520.67, 167.4], ["M7", 531.47, 167.4], ["M7", 542.27, 167.4], ["M7", 2.27, 189.0], ["M7", 13.07, 189.0],
  ["M7", 23.87, 189.0], ["M7", 34.67, 189.0], ["M7", 45.47, 189.0], ["M7", 56.27, 189.0], ["M7", 67.07, 189.0], ["M7", 77.87, 189.0],
  ["M7", 88.67, 189.0], ["M7", 99.47, 189.0], ["M7", 110.27, 189.0], ["M7", 121.07, 189.0], ["M7", 131.87, 189.0], ["M7", 142.67, 189.0],
  ["M7", 153.47, 189.0], ["M7", 164.27, 189.0], ["M7", 175.07, 189.0], ["M7", 185.87, 189.0], ["M7", 196.67, 189.0], ["M7", 207.47, 189.0],
  ["M7", 218.27, 189.0], ["M7", 229.07, 189.0], ["M7", 239.87, 189.0], ["M7", 250.67, 189.0], ["M7", 261.47, 189.0], ["M7", 272.27, 189.0],
  ["M7", 283.07, 189.0], ["M7", 293.87, 189.0], ["M7", 304.67, 189.0], ["M7", 315.47, 189.0], ["M7", 326.27, 189.0], ["M7", 337.07, 189.0],
  ["M7", 347.87, 189.0], ["M7", 358.67, 189.0], ["M7", 369.47, 189.0], ["M7", 380.27, 189.0], ["M7", 391.07, 189.0], ["M7", 401.87, 189.0],
  ["M7", 412.67, 189.0], ["M7", 423.47, 189.0], ["M7", 434.27, 189.0], ["M7", 445.07, 189.0], ["M7", 455.87, 189.0], ["M7", 466.67, 189.0],
  ["M7", 477.47, 189.0], ["M7", 481.36, 189.0], ["M7", 481.424, 189.0], ["M7", 488.27, 189.0], ["M7", 499.07, 189.0], ["M7", 509.87, 189.0],
  ["M7", 520.67, 189.0], ["M7", 531.47, 189.0], ["M7", 542.27, 189.0], ["M7", 2.27, 210.6], ["M7", 13.07, 210.6], ["M7", 23.87, 210.6],
  ["M7", 34.67, 210.6], ["M7", 45.47, 210.6], ["M7", 56.27, 210.6], ["M7", 67.07, 210.6], ["M7", 77.87, 210.6], ["M7", 88.67, 210.6],
  ["M7", 99.47, 210.6], ["M7", 110.27, 210.6], ["M7", 121.07, 210.6], ["M7", 131.87, 210.6], ["M7", 142.67, 210.6], ["M7", 153.47, 210.6],
  ["M7", 164.27, 210.6], ["M7", 175.07, 210.6], ["M7", 185.87, 210.6], ["M7", 196.67, 210.6], ["M7", 207.47, 210.6], ["M7", 218.27, 210.6],
  ["M7", 229.07, 210.6], ["M7", 239.87, 210.6], ["M7", 250.67, 210.6], ["M7", 261.47, 210.6], ["M7", 272.27, 210.6], ["M7", 283.07, 210.6],
  ["M7", 293.87, 210.6], ["M7", 304.67, 210.6], ["M7", 315.47, 210.6], ["M7", 326.27, 210.6], ["M7", 337.07, 210.6], ["M7", 347.87, 210.6],
  ["M7", 358.67, 210.6], ["M7", 369.47, 210.6], ["M7", 380.27, 210.6], ["M7", 391.07, 210.6], ["M7", 401.87, 210.6], ["M7", 412.67, 210.6],
  ["M7", 423.47, 210.6], ["M7", 434.27, 210.6], ["M7", 445.07, 210.6], ["M7", 455.87, 210.6], ["M7", 466.67, 210.6], ["M7", 477.47, 210.6],
  ["M7", 481.36, 210.6], ["M7", 481.424, 210.6], ["M7", 488.27, 210.6], ["M7", 499.07, 210.6], ["M7", 509.87, 210.6], ["M7", 520.67, 210.6],
  ["M7", 531.47, 210.6], ["M7", 542.27, 210.6], ["M7", 2.27, 232.2], ["M7", 13.07, 232.2], ["M7", 23.87, 232.2], ["M7", 34.67, 232.2],
  ["M7", 45.47, 232.2], ["M7", 56.27, 232.2], ["M7", 67.07, 232.2], ["M7", 77.87, 232.2], ["M7", 88.67, 232.2], ["M7", 99.47, 232.2],
  ["M7", 110.27, 232.2], ["M7", 121.07, 232.2], ["M7", 131.87, 232.2], ["M7", 142.67, 232.2], ["M7", 153.47, 232.2], ["M7", 164.27, 232.2],
  ["M7", 175.07, 232.2], ["M7", 185.87, 232.2], ["M7", 196.67, 232.2], ["M7", 207.47, 232.2], ["M7", 218.27, 232.2], ["M7", 229.07, 232.2],
  ["M7", 239.87, 232.2], ["M7", 250.67, 232.2], ["M7", 261.47, 232.2], ["M7", 272.27, 232.2], ["M7", 283.07, 232.2], ["M7", 293.87, 232.2],
  ["M7", 304.67, 232.2], ["M7", 315.47, 232.2], ["M7", 326.27, 232.2], ["M7", 337.07, 232.2], ["M7", 347.87, 232.2], ["M7", 358.67, 232.2],
  ["M7", 369.47, 232.2], ["M7", 380.27, 232.2], ["M7", 391.07, 232.2], ["M7", 401.87, 232.2], ["M7", 412.67, 232.2], ["M7", 423.47, 232.2],
  ["M7", 434.27, 232.2], ["M7", 445.07, 232.2], ["M7", 455.87, 232.2], ["M7", 466.67, 232.2], ["M7", 477.47, 232.2], ["M7", 481.36, 232.2],
  ["M7", 481.424, 232.2], ["M7", 488.27, 232.2], ["M7", 499.07, 232.2], ["M7", 509.87, 232.2], ["M7", 520.67, 232.2], ["M7", 531.47, 232.2],
  ["M7", 542.27, 232.2], ["M7", 2.27, 253.8], ["M7", 13.07, 253.8], ["M7", 23.87, 253.8], ["M7", 34.67, 253.8], ["M7", 45.47, 253.8],
  ["M7", 56.27, 253.8], ["M7", 67.07, 253.8], ["M7", 77.87, 253.8], ["M7", 88.67, 253.8], ["M7", 99.47, 253.8], ["M7", 110.27, 253.8],
  ["M7", 121.07, 253.8], ["M7", 131.87, 253.8], ["M7", 142.67, 253.8], ["M7", 153.47, 253.8], ["M7", 164.27, 253.8], ["M7", 175.07, 253.8],
  ["M7", 185.87, 253.8], ["M7", 196.67, 253.8], ["M7", 207.47, 253.8], ["M7", 218.27, 253.8], ["M7", 229.07, 253.8], ["M7", 239.87, 253.8],
  ["M7", 250.67, 253.8], ["M7", 261.47, 253.8], ["M7", 272.27, 253.8], ["M7", 283.07, 253.8], ["M7", 293.87, 253.8], ["M7", 304.67, 253.8],
  ["M7", 315.47, 253.8], ["M7", 326.27, 253.8], ["M7", 337.07, 253.8], ["M7", 347.87, 253.8], ["M7", 358.67, 253.8], ["M7", 369.47, 253.8],
  ["M7", 380.27, 253.8], ["M7", 391.07, 253.8], ["M7", 401.87, 253.8], ["M7", 412.67, 253.8], ["M7", 423.47, 253.8], ["M7", 434.27, 253.8],
  ["M7", 445.07, 253.8], ["M7", 455.87, 253.8], ["M7", 466.67, 253.8], ["M7", 477.47, 253.8], ["M7", 481.36, 253.8], ["M7", 481.424, 253.8],
  ["M7", 488.27, 253.8], ["M7", 499.07, 253.8], ["M7", 509.87, 253.8], ["M7", 520.67, 253.8], ["M7", 531.47, 253.8], ["M7", 542.27, 253.8],
  ["M7", 2.27, 275.4], ["M7", 13.07, 275.4], ["M7", 23.87, 275.4], ["M7", 34.67, 275.4], ["M7", 45.47, 275.4], ["M7", 56.27, 275.4],
  ["M7", 67.07, 275.4], ["M7", 77.87, 275.4], ["M7", 88.67, 275.4], ["M7", 99.47, 275.4], ["M7", 110.27, 275.4], ["M7", 121.07, 275.4],
  ["M7", 131.87, 275.4], ["M7", 142.67, 275.4], ["M7", 153.47, 275.4], ["M7", 164.27, 275.4], ["M7", 175.07, 275.4], ["M7", 185.87, 275.4],
  ["M7", 196.67, 275.4], ["M7", 207.47, 275.4], ["M7", 218.27, 275.4], ["M7", 229.07, 275.4], ["M7", 239.87, 275.4], ["M7", 250.67, 275.4],
  ["M7", 261.47, 275.4], ["M7", 272.27, 275.4], ["M7", 283.07, 275.4], ["M7", 293.87, 275.4], ["M7", 304.67, 275.4], ["M7", 315.47, 275.4],
  ["M7", 326.27, 275.4], ["M7", 337.07, 275.4], ["M7", 347.87, 275.4], ["M7", 358.67, 275.4], ["M7", 369.47, 275.4], ["M7", 380.27, 275.4],
  ["M7", 391.07, 275.4], ["M7", 401.87, 275.4], ["M7", 412.67, 275.4], ["M7", 423.47, 275.4], ["M7", 434.27, 275.4], ["M7", 445.07, 275.4],
  ["M7", 455.87, 275.4], ["M7", 466.67, 275.4], ["M7", 477.47, 275.4], ["M7", 481.36, 275.4], ["M7", 481.424, 275.4], ["M7", 488.27, 275.4],
  ["M7", 499.07, 275.4], ["M7", 509.87, 275.4], ["M7", 520.67, 275.4], ["M7", 531.47, 275.4], ["M7", 542.27, 275.4], ["M7", 2.27, 297.0],
  ["M7", 13.07, 297.0], ["M7", 23.87, 297.0], ["M7", 34.67, 297.0], ["M7", 45.47, 297.0], ["M7", 56.27, 297.0], ["M7", 67.07, 297.0],
  ["M7", 77.87, 297.0], ["M7", 88.67, 297.0], ["M7", 99.47, 297.0], ["M7", 110.27, 297.0], ["M7", 121.07, 297.0], ["M7", 131.87, 297.0],
  ["M7", 142.67, 297.0], ["M7", 153.47, 297.0], ["M7", 164.27, 297.0], ["M7", 175.07, 297.0], ["M7", 185.87, 297.0], ["M7", 196.67, 297.0],
  ["M7", 207.47, 297.0], ["M7", 218.27, 297.0], ["M7", 229.07, 297.0], ["M7", 239.87, 297.0], ["M7", 250.67, 297.0], ["M7", 261.47, 297.0],
  ["M7", 272.27, 297.0], ["M7", 283.07, 297.0], ["M7", 293.87, 297.0], ["M7", 304.67, 297.0], ["M7", 315.47, 297.0], ["M7", 326.27, 297.0],
  ["M7", 337.07, 297.0], ["M7", 347.87, 297.0], ["M7", 358.67, 297.0], ["M7", 369.47, 297.0], ["M7", 380.27, 297.0], ["M7", 391.07, 297.0],
  ["M7", 401.87, 297.0], ["M7", 412.67, 297.0], ["M7", 423.47, 297.0], ["M7", 434.27, 297.0], ["M7", 445.07, 297.0], ["M7", 455.87, 297.0],
  ["M7", 466.67, 297.0], ["M7", 477.47, 297.0], ["M7", 481.36, 297.0], ["M7", 481.424, 297.0], ["M7", 488.27, 297.0], ["M7", 499.07, 297.0],
  ["M7", 509.87, 297.0], ["M7", 520.67, 297.0], ["M7", 531.47, 297.0], ["M7", 542.27, 297.0],
]
