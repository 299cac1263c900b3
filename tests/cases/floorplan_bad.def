# ==============================================================================
# floorplan_bad.def : L outline with faults for check_floorplan
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grant_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 182520 ) ( 190080 182520 ) ( 190080 109620 ) ( 292140 109620 ) ( 292140 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_NOTCH asap7sc7p5t 200000 150000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bitmap_c0_even.u_sram.u_macro fakeram7_64x256 + FIXED ( 1080 1080 ) E ;
    - u_stray INVx1_ASAP7_75t_L + PLACED ( 240000 150000 ) N ;
END COMPONENTS
PINS 1 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -48 -48 ) ( 48 48 )
        + FIXED ( 120012 48 ) N ;
END PINS
NETS 1 ;
    - req_valid ( PIN req_valid ) ( u_stray A ) + USE SIGNAL ;
END NETS
END DESIGN
