VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_skew ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 10000 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 28000 10000 ) N ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 36000 10000 ) N ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 44000 10000 ) N ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 52000 10000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 40000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 12000 40000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 36000 50000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 28000 40000 ) N ;
    - u_clkdiv.u_cfg_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 4000 50000 ) N ;
    - cfg_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 52000 40000 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 44000 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 44000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 4000 59988 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 12 40000 ) E ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 12 42000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 59988 30000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 59988 40000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 59988 44000 ) W ;
END PINS
NETS 20 ;
    - clk ( PIN clk ) ( buffer_0 A ) + USE CLOCK ;
    - tree_0 ( buffer_0 Y ) ( buffer_1 A ) ( flop_0 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( u_clkdiv.u_cfg_gate.u_icg CLK ) + USE CLOCK ;
    - tree_1 ( buffer_1 Y ) ( buffer_2 A ) + USE CLOCK ;
    - tree_2 ( buffer_2 Y ) ( buffer_3 A ) + USE CLOCK ;
    - tree_3 ( buffer_3 Y ) ( buffer_4 A ) + USE CLOCK ;
    - tree_4 ( buffer_4 Y ) ( buffer_5 A ) + USE CLOCK ;
    - tree_5 ( buffer_5 Y ) ( buffer_6 A ) + USE CLOCK ;
    - tree_6 ( buffer_6 Y ) ( flop_1 CLK ) + USE CLOCK ;
    - cfg_gated ( u_clkdiv.u_cfg_gate.u_icg GCLK ) ( cfg_buffer_0 A ) + USE CLOCK ;
    - cfg_tree ( cfg_buffer_0 Y ) ( flop_2 CLK ) + USE CLOCK ;
    - cmd_valid ( PIN cmd_valid ) ( flop_0 D ) + USE SIGNAL ;
    - cmd_ready ( PIN cmd_ready ) ( tie_0 L ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_buffer_0 A ) + USE SIGNAL ;
    - scan_hop_0 ( scan_in_buffer_0 Y ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_hop_1 ( flop_0 QN ) ( flop_4 SI ) + USE SIGNAL ;
    - scan_hop_2 ( flop_4 QN ) ( flop_1 SI ) + USE SIGNAL ;
    - scan_hop_3 ( flop_1 QN ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_hop_4 ( flop_3 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
