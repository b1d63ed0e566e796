# tme sign-off configuration

include = "signoff/tme.limits.toml"
design = "design.json"

# a flat block of about 50,000 cells and ten SRAMs
patience = 2

[files]
synth = "build/flow/results/asap7/tme/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tme/base/6_final.odb"
gds = "build/flow/results/asap7/tme/base/6_final.gds"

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
