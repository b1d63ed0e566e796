# hold_unloaded constraints

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
