include = "signoff/reasm_bank.limits.toml"
design = "designs/reasm_bank.json"

[files]
synth = "build/bank/results/asap7/reasm_bank/base/1_2_yosys.v"
odb = "build/bank/results/asap7/reasm_bank/base/6_final.odb"
gds = "build/bank/results/asap7/reasm_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/reasm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reasm_bank_shift.sdc"]

# Each port is registered at both ends. A crossing to a neighbour is a gap of at most 12 um, so the
# top keeps 600 ps of the cycle for the far partition, the gap and skew.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Ports that run to the die's pins or along the spine keep the top 820 ps. Reset and scan take a
# crossing's 600 ps above: a scan flop's SI needs about 170 ps of setup, and a reset register
# may be clocked ahead of the mean.
[[timing.port]]
name = ["bank_id*", "ig_credit"]
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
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
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The bench runs the whole block, so the release's RAM needs its model too.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "constant_output"
names = ["ob_info[7]"]
reason = "the top bit of the outbound info field is reserved and sent as zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
