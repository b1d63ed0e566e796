VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN targets_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 5400 1080 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 5400 10788 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 10788 4000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 10788 5000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 10788 6000 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M5 2000 + SHAPE STRIPE ( 3000 0 ) ( 3000 10800 )
      NEW M5 2000 + SHAPE STRIPE ( 8000 0 ) ( 8000 10800 )
      + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - clk ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - scan_en ( flop_0 SE ) ( flop_1 SE ) + USE SIGNAL ;
    - scan_in[0] ( flop_0 D ) + USE SIGNAL ;
    - scan_out[0] ( inverter_3 Y ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( flop_0 SI ) ( flop_1 SI ) ( flop_1 D ) ( inverter_0 A ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( inverter_3 A ) + USE SIGNAL ;
END NETS
END DESIGN
