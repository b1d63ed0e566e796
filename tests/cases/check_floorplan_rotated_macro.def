VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 276480 138240 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 5080 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 136890 N DO 5080 BY 1 STEP 54 0 ;
TRACKS X 12 DO 5760 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 2880 STEP 48 LAYER M4 ;
TRACKS X 12 DO 5760 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2880 STEP 48 LAYER M5 ;
TRACKS X 12 DO 5760 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2160 STEP 64 LAYER M6 ;
TRACKS X 16 DO 4320 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 2160 STEP 64 LAYER M7 ;
COMPONENTS 10 ;
    - u_intake.u_queue_async.u_macro fakeram_256x128 + FIXED ( 19062 52920 ) FN ;
    - u_intake.u_queue_gfx.u_macro fakeram_256x128 + FIXED ( 59778 52920 ) N ;
    - u_matcher.queue_0.u_macro fakeram7_128x64 + FIXED ( 19062 1080 ) FN ;
    - u_matcher.queue_1.u_macro fakeram7_128x64 + FIXED ( 59778 1080 ) N ;
    - u_tags.bank_0.u_bank.u_macro fakeram7_64x256 + FIXED ( 94824 17280 ) FN ;
    - u_tags.bank_1.u_bank.u_macro fakeram7_64x256 + FIXED ( 151848 17280 ) S ;
    - u_tags.bank_2.u_bank.u_macro fakeram7_64x256 + FIXED ( 185112 17280 ) FN ;
    - u_tags.bank_3.u_bank.u_macro fakeram7_64x256 + FIXED ( 242136 17280 ) N ;
    - u_builder.u_drain_high.u_macro fakeram7_64x256 + FIXED ( 152064 90180 ) N ;
    - u_builder.u_drain_low.u_macro fakeram7_64x256 + FIXED ( 94824 90180 ) FN ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -80 -240 ) ( 80 240 )
        + FIXED ( 138256 138000 ) N ;
    - tex_rpt_valid[0] + NET tex_rpt_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 100044 138120 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 276360 69132 ) N ;
    - wr_valid + NET wr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 140076 138120 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - tex_rpt_valid[0] ( PIN tex_rpt_valid[0] ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) + USE SIGNAL ;
END NETS
END DESIGN
