include = "signoff/pvb.limits.toml"
design = "designs/pvb.json"
patience = 3

[files]
synth = "build/pvb/1_synth.v"
def = "build/pvb/5_3_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pvb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pvb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "pvb_bank"
lef = "build/pvb_bank/views/pvb_bank.lef"
lib = { slow = "build/pvb_bank/views/pvb_bank_ss.lib", typical = "build/pvb_bank/views/pvb_bank_tt.lib", fast = "build/pvb_bank/views/pvb_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
stage = "layout"
reason = "scan flops replace the top's flops and are stitched into eight chains after placement"
