VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_unloaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - hold_0 HB4xp67_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - hold_1 HB4xp67_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - stray_inverter INVx1_ASAP7_75t_R + PLACED ( 18000 1080 ) N ;
    - slow_2 HB2xp67_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 2000 9988 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - leaf_0 ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) + USE CLOCK ;
    - hop_0 ( flop_0 QN ) ( hold_0 A ) ;
    - held_0 ( hold_0 Y ) ( flop_1 SI ) ;
    - hop_1 ( flop_1 QN ) ( hold_1 A ) ( slow_2 A ) ( flop_2 SI ) ;
    - held_1 ( hold_1 Y ) ( stray_inverter A ) ;
    - stray_1 ( stray_inverter Y ) ;
END NETS
END DESIGN
