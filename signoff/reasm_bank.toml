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

# Each port is registered at both ends, and the top keeps 820 ps of the cycle for its wire.
[[timing.port]]
name = "*"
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
names = ["ob_info[6]", "ob_info[7]"]
reason = "the two top bits of the outbound info field are reserved and sent as zero"

[[allow]]
what = "unread_input"
names = ["ig_desc[8]", "ig_desc[9]", "ig_desc[61]", "ig_desc[62]", "ig_desc[63]"]
reason = "descriptor bits 9:8 select the bank, which the top has already done, and bits 63:61 are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"
