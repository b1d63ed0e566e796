# latency_long constraints

create_clock -name clk -period 1176 [get_ports clk]
create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clkdiv.u_cfg_gate.u_icg/GCLK]
set_clock_uncertainty -setup 35 [get_clocks {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Set the derates that the figure must leave out
set_timing_derate -early 0.95
set_timing_derate -late 1.05
