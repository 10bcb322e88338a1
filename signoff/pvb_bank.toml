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

# partition budgets, one pair for each port group, derived from the boundary table of release 1.0
# (partition budgets document, Budgets); the partition's constraints hold the same figures. scan_en is
# held by case analysis and keeps the specification's 400 ps.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "req_valid"
input_ns = [0.018, 0.491]

[[timing.port]]
name = "req_op*"
input_ns = [0.016, 0.376]

[[timing.port]]
name = "req_voxel*"
input_ns = [0.019, 0.513]

[[timing.port]]
name = "req_beat*"
input_ns = [0.038, 0.523]

[[timing.port]]
name = "req_frac_x*"
input_ns = [0.015, 0.353]

[[timing.port]]
name = "req_frac_y*"
input_ns = [0.016, 0.338]

[[timing.port]]
name = "req_frac_z*"
input_ns = [0.014, 0.338]

[[timing.port]]
name = "req_sel_x*"
input_ns = [0.018, 0.349]

[[timing.port]]
name = "req_sel_y*"
input_ns = [0.012, 0.342]

[[timing.port]]
name = "req_sel_z*"
input_ns = [0.020, 0.408]

[[timing.port]]
name = "req_outside*"
input_ns = [0.016, 0.523]

[[timing.port]]
name = "req_data*"
input_ns = [0.017, 0.464]

[[timing.port]]
name = "rst_n"
input_ns = [0.022, 0.449]

[[timing.port]]
name = "scan_in*"
input_ns = [0.063, 0.490]

[[timing.port]]
name = "rsp_valid*"
output_ns = [-0.036, 0.406]

[[timing.port]]
name = "rsp_sat*"
output_ns = [-0.029, 0.405]

[[timing.port]]
name = "rsp_data*"
output_ns = [-0.029, 0.511]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.018, 0.427]

[[timing.port]]
name = "scan_en"
input_ns = [0.000, 0.400]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and are stitched into four chains after placement"
