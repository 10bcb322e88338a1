include = ["signoff/pvb.limits.toml", "signoff/pvb_bumps.toml"]
design = "designs/pvb.json"
patience = 3

[vars]
top = "build/pvb"

[files]
synth = "$top/1_synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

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
gds = "build/pvb_bank/final.gds"
lib = { slow = "build/pvb_bank/views/pvb_bank_ss.lib", typical = "build/pvb_bank/views/pvb_bank_tt.lib", fast = "build/pvb_bank/views/pvb_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
stage = "layout"
reason = "scan flops replace the top's flops and are stitched into eight chains after placement"

# inputs that the design does not read (Interface, AHB-Lite port and Stream formats)
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every transfer is a word access, so the address's byte bits and the size are ignored, and htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 15"

[[allow]]
what = "unread_input"
names = ["pt0_tdata[176]", "pt0_tdata[177]", "pt0_tdata[178]", "pt0_tdata[179]", "pt0_tdata[180]", "pt0_tdata[181]", "pt0_tdata[182]", "pt0_tdata[183]", "pt0_tdata[184]", "pt0_tdata[185]", "pt0_tdata[186]", "pt0_tdata[187]", "pt0_tdata[188]", "pt0_tdata[189]", "pt0_tdata[190]", "pt0_tdata[191]", "pt0_tdata[192]", "pt0_tdata[193]", "pt0_tdata[194]", "pt0_tdata[195]", "pt0_tdata[196]", "pt0_tdata[197]", "pt0_tdata[198]", "pt0_tdata[199]", "pt0_tdata[200]", "pt0_tdata[201]", "pt0_tdata[202]", "pt0_tdata[203]", "pt0_tdata[204]", "pt0_tdata[205]", "pt0_tdata[206]", "pt0_tdata[207]", "pt0_tdata[208]", "pt0_tdata[209]", "pt0_tdata[210]", "pt0_tdata[211]", "pt0_tdata[212]", "pt0_tdata[213]", "pt0_tdata[214]", "pt0_tdata[215]", "pt0_tdata[216]", "pt0_tdata[217]", "pt0_tdata[218]", "pt0_tdata[219]", "pt0_tdata[220]", "pt0_tdata[221]", "pt0_tdata[222]", "pt0_tdata[223]", "pt0_tdata[224]", "pt0_tdata[225]", "pt0_tdata[226]", "pt0_tdata[227]", "pt0_tdata[228]", "pt0_tdata[229]", "pt0_tdata[230]", "pt0_tdata[231]", "pt0_tdata[232]", "pt0_tdata[233]", "pt0_tdata[234]", "pt0_tdata[235]", "pt0_tdata[236]", "pt0_tdata[237]", "pt0_tdata[238]", "pt0_tdata[239]", "pt0_tdata[240]", "pt0_tdata[241]", "pt0_tdata[242]", "pt0_tdata[243]", "pt0_tdata[244]", "pt0_tdata[245]", "pt0_tdata[246]", "pt0_tdata[247]", "pt0_tdata[248]", "pt0_tdata[249]", "pt0_tdata[250]", "pt0_tdata[251]", "pt0_tdata[252]", "pt0_tdata[253]", "pt0_tdata[254]", "pt0_tdata[255]"]
reason = "bits 255 to 176 of a point beat are unused"

[[allow]]
what = "unread_input"
names = ["pt1_tdata[176]", "pt1_tdata[177]", "pt1_tdata[178]", "pt1_tdata[179]", "pt1_tdata[180]", "pt1_tdata[181]", "pt1_tdata[182]", "pt1_tdata[183]", "pt1_tdata[184]", "pt1_tdata[185]", "pt1_tdata[186]", "pt1_tdata[187]", "pt1_tdata[188]", "pt1_tdata[189]", "pt1_tdata[190]", "pt1_tdata[191]", "pt1_tdata[192]", "pt1_tdata[193]", "pt1_tdata[194]", "pt1_tdata[195]", "pt1_tdata[196]", "pt1_tdata[197]", "pt1_tdata[198]", "pt1_tdata[199]", "pt1_tdata[200]", "pt1_tdata[201]", "pt1_tdata[202]", "pt1_tdata[203]", "pt1_tdata[204]", "pt1_tdata[205]", "pt1_tdata[206]", "pt1_tdata[207]", "pt1_tdata[208]", "pt1_tdata[209]", "pt1_tdata[210]", "pt1_tdata[211]", "pt1_tdata[212]", "pt1_tdata[213]", "pt1_tdata[214]", "pt1_tdata[215]", "pt1_tdata[216]", "pt1_tdata[217]", "pt1_tdata[218]", "pt1_tdata[219]", "pt1_tdata[220]", "pt1_tdata[221]", "pt1_tdata[222]", "pt1_tdata[223]", "pt1_tdata[224]", "pt1_tdata[225]", "pt1_tdata[226]", "pt1_tdata[227]", "pt1_tdata[228]", "pt1_tdata[229]", "pt1_tdata[230]", "pt1_tdata[231]", "pt1_tdata[232]", "pt1_tdata[233]", "pt1_tdata[234]", "pt1_tdata[235]", "pt1_tdata[236]", "pt1_tdata[237]", "pt1_tdata[238]", "pt1_tdata[239]", "pt1_tdata[240]", "pt1_tdata[241]", "pt1_tdata[242]", "pt1_tdata[243]", "pt1_tdata[244]", "pt1_tdata[245]", "pt1_tdata[246]", "pt1_tdata[247]", "pt1_tdata[248]", "pt1_tdata[249]", "pt1_tdata[250]", "pt1_tdata[251]", "pt1_tdata[252]", "pt1_tdata[253]", "pt1_tdata[254]", "pt1_tdata[255]"]
reason = "bits 255 to 176 of a point beat are unused"

# clk and hclk are unrelated; the specification's Clocks, resets and modes gives the handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.command_request", "u_cdc.command_acknowledge", "u_cdc.snap_request", "u_cdc.snap_acknowledge", "u_cdc.ready_level"]
reason = "the request and acknowledge levels of the command and snapshot handshakes, and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_ports", "u_cdc.payload_phase", "u_cdc.payload_scale_x", "u_cdc.payload_scale_y", "u_cdc.payload_scale_z", "u_cdc.payload_origin_x", "u_cdc.payload_origin_y", "u_cdc.payload_origin_z", "u_cdc.payload_lx", "u_cdc.payload_ly", "u_cdc.payload_lz"]
reason = "the command and its copy of the configuration, held in hclk from the request until the acknowledge, and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.result_aborted", "u_cdc.result_tlast_error"]
reason = "a command's result, which changes only while the acknowledge is high, taken in hclk when the synchronized acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snap_cycles", "u_cdc.snap_pts0", "u_cdc.snap_pts1", "u_cdc.snap_outside", "u_cdc.snap_conflict", "u_cdc.snap_saturated"]
reason = "the six counters, held stable in clk by the snapshot handshake and taken in hclk on its synchronized acknowledge"
