include = "signoff/pvb_bank.limits.toml"
design = "designs/pvb_bank.json"

[files]
synth = "build/pvb_bank/synth.v"
def = "build/pvb_bank/final.def"
gds = "build/pvb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pvb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pvb_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# partition budgets: the top's port registers launch and capture, so the partition sees
# 400 ps of input delay and 450 ps of output delay (specification, Timing budgets)
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into four chains after placement"
