# tme scan shift mode

source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold scan_en high so that every flop takes its scan input and the divider's clock gate passes clk to the configuration flops.
set_case_analysis 1 [get_ports scan_en]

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

# every port at 4 ns of the shift period
set clk_arrival [at_mean_arrival clk]
set_input_delay {*}$clk_arrival -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$clk_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$clk_arrival -max 4000 [all_outputs]
set_output_delay {*}$clk_arrival -min 0 [all_outputs]
