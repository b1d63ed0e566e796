# tme functional mode

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1176 [get_ports clk]

# configuration clock
set cfg_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_cfg_gate*]
# cfg_clk is clk passed by the divider's clock gate on every second edge, so it is defined on the gate output.
# The ICG has no arc from its enable, so the source latency follows CLK alone and no combinational master is needed.
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $cfg_gate -filter "direction == output"]

set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAMs with a typical view only
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# core-clock ports: reset, command link, divider phase, scan
# scan_en is timed here rather than held at 0, so that the flow also repairs hold on the shift paths.
set clk_arrival [at_mean_arrival clk]
set core_inputs [get_ports {rst_n cmd_valid cmd_queue cmd_data[*] scan_en scan_in[*]}]
set core_outputs [get_ports {cmd_ready cfg_phase scan_out[*]}]
set_input_delay {*}$clk_arrival -max 530 $core_inputs
set_input_delay {*}$clk_arrival -min 0 $core_inputs
set_output_delay {*}$clk_arrival -max 530 $core_outputs
set_output_delay {*}$clk_arrival -min 0 $core_outputs

# write link
set write_inputs [get_ports -filter "direction == input" wr_*]
set write_outputs [get_ports -filter "direction == output" wr_*]
set_input_delay {*}$clk_arrival -max 470 $write_inputs
set_input_delay {*}$clk_arrival -min 0 $write_inputs
set_output_delay {*}$clk_arrival -max 470 $write_outputs
set_output_delay {*}$clk_arrival -min 0 $write_outputs

# texture links
set texture_inputs [get_ports -filter "direction == input" tex_*]
set texture_outputs [get_ports -filter "direction == output" tex_*]
set_input_delay {*}$clk_arrival -max 640 $texture_inputs
set_input_delay {*}$clk_arrival -min 0 $texture_inputs
set_output_delay {*}$clk_arrival -max 640 $texture_outputs
set_output_delay {*}$clk_arrival -min 0 $texture_outputs

# AXI4-Lite and its reset on cfg_clk
set cfg_arrival [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" cfg_*]
set axi_outputs [get_ports -filter "direction == output && name != cfg_phase" cfg_*]
set_input_delay {*}$cfg_arrival -max 1180 $axi_inputs
set_input_delay {*}$cfg_arrival -min 0 $axi_inputs
set_output_delay {*}$cfg_arrival -max 1180 $axi_outputs
set_output_delay {*}$cfg_arrival -min 0 $axi_outputs
