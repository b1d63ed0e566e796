# tme sign-off configuration, release 1.1

include = "signoff/tme.limits.toml"
design = "eco/1_1/design.json"

# a flat block of about 50,000 cells and ten SRAMs
patience = 2

# the bad-opcode ECO on the released block, proved against the patched RTL's own synthesis
[files]
synth = "build/release_1_1/flow/results/asap7/tme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tme/eco_1_1/6_final.odb"
gds = "build/flow/results/asap7/tme/eco_1_1/6_final.gds"

# the released block as the ECO found it
[frozen]
start = "build/flow/results/asap7/tme/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.control[3]$_SDFFE_PN0P_"]
reason = "release 1.1 is a functional ECO on the released layout, which keeps every released cell in place; the new CONTROL bit 3 register is a new sink of a cfg_clk leaf of the released tree"

# the change's own targets
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 590

[[goal]]
figure = "cells_added"

[[mode]]
name = "func"
sdc = ["flow/constraints/tme_func.sdc", "flow/constraints/tme_func_mode.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tme_shift.sdc"]

# SRAMs from the kit, simulated by the project's models
[[macro]]
name = "fakeram_256x128"
lef = "build/platform/asap7_m7/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "build/platform/asap7_m7/lef/fakeram7_64x256.lef"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/platform/asap7_m7/lef/fakeram7_128x64.lef"
model = ["tb/models/fakeram7_128x64.v"]

# seven-layer technology and the cell libraries of the flow
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# scan flops, chains and ports
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_entry", "scan_lockup_exit"]
reason = "lockup latches on each side of the cfg_clk segment of scan chain 2"

# outputs fixed by the formats
[[allow]]
what = "constant_output"
names = ["wr_data[8]", "wr_data[9]", "wr_data[10]", "wr_data[11]", "wr_data[12]", "wr_data[13]", "wr_data[14]", "wr_data[15]", "wr_data[48]", "wr_data[49]", "wr_data[50]", "wr_data[51]", "wr_data[52]", "wr_data[53]", "wr_data[54]", "wr_data[55]", "wr_data[56]", "wr_data[57]", "wr_data[58]", "wr_data[59]", "wr_data[60]", "wr_data[61]", "wr_data[62]", "wr_data[63]", "wr_data[72]", "wr_data[73]", "wr_data[74]", "wr_data[75]", "wr_data[76]", "wr_data[77]", "wr_data[78]", "wr_data[79]", "wr_data[112]", "wr_data[113]", "wr_data[114]", "wr_data[115]", "wr_data[116]", "wr_data[117]", "wr_data[118]", "wr_data[119]", "wr_data[120]", "wr_data[121]", "wr_data[122]", "wr_data[123]", "wr_data[124]", "wr_data[125]", "wr_data[126]", "wr_data[127]", "wr_data[136]", "wr_data[137]", "wr_data[138]", "wr_data[139]", "wr_data[140]", "wr_data[141]", "wr_data[142]", "wr_data[143]", "wr_data[176]", "wr_data[177]", "wr_data[178]", "wr_data[179]", "wr_data[180]", "wr_data[181]", "wr_data[182]", "wr_data[183]", "wr_data[184]", "wr_data[185]", "wr_data[186]", "wr_data[187]", "wr_data[188]", "wr_data[189]", "wr_data[190]", "wr_data[191]", "wr_data[200]", "wr_data[201]", "wr_data[202]", "wr_data[203]", "wr_data[204]", "wr_data[205]", "wr_data[206]", "wr_data[207]", "wr_data[240]", "wr_data[241]", "wr_data[242]", "wr_data[243]", "wr_data[244]", "wr_data[245]", "wr_data[246]", "wr_data[247]", "wr_data[248]", "wr_data[249]", "wr_data[250]", "wr_data[251]", "wr_data[252]", "wr_data[253]", "wr_data[254]", "wr_data[255]"]
reason = "PTE bits 15:8 and 63:48 are zero by the PTE format, so these bits of every write beat are 0"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of every response is 0"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register holds these bits: the widest holds 28 bits and the ID register reads 0 there"

# inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_arprot", "cfg_awprot"]
reason = "AXI4-Lite protection is ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register holds bits 31:28"

[[allow]]
what = "unread_input"
names = ["cmd_data[15]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved bits of the command word, which every command ignores"

# hand-off views of release 1.1: the committed abstract and timing models against those that make views built
[[rebuilt]]
committed = "views/1_1/tme.lef"
built = "build/views_1_1/lef/tme.lef"

[[rebuilt]]
committed = "views/1_1/tme_func_ss.lib"
built = "build/views_1_1/lib/tme_func_ss.lib"

[[rebuilt]]
committed = "views/1_1/tme_func_tt.lib"
built = "build/views_1_1/lib/tme_func_tt.lib"

[[rebuilt]]
committed = "views/1_1/tme_func_ff.lib"
built = "build/views_1_1/lib/tme_func_ff.lib"

[[rebuilt]]
committed = "views/1_1/tme_shift_ss.lib"
built = "build/views_1_1/lib/tme_shift_ss.lib"

[[rebuilt]]
committed = "views/1_1/tme_shift_tt.lib"
built = "build/views_1_1/lib/tme_shift_tt.lib"

[[rebuilt]]
committed = "views/1_1/tme_shift_ff.lib"
built = "build/views_1_1/lib/tme_shift_ff.lib"

# early models, read with -min beside the late ones

[[rebuilt]]
committed = "views/1_1/early/tme_func_ss_early.lib"
built = "build/views_1_1/early/tme_func_ss_early.lib"

[[rebuilt]]
committed = "views/1_1/early/tme_func_tt_early.lib"
built = "build/views_1_1/early/tme_func_tt_early.lib"

[[rebuilt]]
committed = "views/1_1/early/tme_func_ff_early.lib"
built = "build/views_1_1/early/tme_func_ff_early.lib"

[[rebuilt]]
committed = "views/1_1/early/tme_shift_ss_early.lib"
built = "build/views_1_1/early/tme_shift_ss_early.lib"

[[rebuilt]]
committed = "views/1_1/early/tme_shift_tt_early.lib"
built = "build/views_1_1/early/tme_shift_tt_early.lib"

[[rebuilt]]
committed = "views/1_1/early/tme_shift_ff_early.lib"
built = "build/views_1_1/early/tme_shift_ff_early.lib"
