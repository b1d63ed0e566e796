# Narbonne-TME block: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is the ceiling (twice the estimate)
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM is taken at 2 mW for IR analysis
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# clock port
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# core-clock ports on the west and east edges: command link, core reset, divider phase, scan
[[timing.port]]
name = ["cmd_*", "rst_n", "cfg_phase", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# write link to the MMU's L2 port
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# texture links
[[timing.port]]
name = "tex_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AXI4-Lite on the divided clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_pte_per_cycle"
min = 4.0

[[goal]]
figure = "bench_sweep_cycles"
max = 64

# outline fixed at RTL freeze: 2:1 at 52% starting utilization, 286.20 x 143.10 um
[[goal]]
figure = "die_area_um2"
max = 40956
