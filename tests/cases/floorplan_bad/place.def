VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN charoite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_matrix fakeregfile_64x64 + FIXED ( 20000 20000 ) E ;
    - u_store fakeregfile_128x64 + FIXED ( 60000 20000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 21000 21000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - bcast_in[0] + NET bcast_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99958 204 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50004 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50100 42 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 98280 * ) ;
END SPECIALNETS
NETS 3 ;
    - bcast_in[0] ( PIN bcast_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
