VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN latency_long ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 10000 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 28000 10000 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 36000 10000 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 44000 10000 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 52000 10000 ) N ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 52000 30000 ) N ;
    - buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 44000 30000 ) N ;
    - buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 36000 30000 ) N ;
    - buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 28000 30000 ) N ;
    - buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 12000 30000 ) N ;
    - buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 4000 30000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 40000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - u_clkdiv.u_cfg_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4000 50000 ) N ;
    - cfg_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 4000 59988 ) N ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( buffer_0 A ) + USE CLOCK ;
    - tree_0 ( buffer_0 Y ) ( buffer_1 A ) + USE CLOCK ;
    - tree_1 ( buffer_1 Y ) ( buffer_2 A ) + USE CLOCK ;
    - tree_2 ( buffer_2 Y ) ( buffer_3 A ) + USE CLOCK ;
    - tree_3 ( buffer_3 Y ) ( buffer_4 A ) + USE CLOCK ;
    - tree_4 ( buffer_4 Y ) ( buffer_5 A ) + USE CLOCK ;
    - tree_5 ( buffer_5 Y ) ( buffer_6 A ) + USE CLOCK ;
    - tree_6 ( buffer_6 Y ) ( buffer_7 A ) + USE CLOCK ;
    - tree_7 ( buffer_7 Y ) ( buffer_8 A ) + USE CLOCK ;
    - tree_8 ( buffer_8 Y ) ( buffer_9 A ) + USE CLOCK ;
    - tree_9 ( buffer_9 Y ) ( buffer_10 A ) + USE CLOCK ;
    - tree_10 ( buffer_10 Y ) ( buffer_11 A ) + USE CLOCK ;
    - tree_11 ( buffer_11 Y ) ( buffer_12 A ) + USE CLOCK ;
    - tree_12 ( buffer_12 Y ) ( buffer_13 A ) + USE CLOCK ;
    - tree_13 ( buffer_13 Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( u_clkdiv.u_cfg_gate.u_icg CLK ) + USE CLOCK ;
    - cfg_gated ( u_clkdiv.u_cfg_gate.u_icg GCLK ) ( cfg_buffer_0 A ) + USE CLOCK ;
    - cfg_tree ( cfg_buffer_0 Y ) ( flop_2 CLK ) + USE CLOCK ;
END NETS
END DESIGN
