VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN windlass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 94320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_macro fakeram7_256x32 + FIXED ( 2160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 50000 2160 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 60000 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - west0_valid + NET west0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 104296 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M9 ( -20 -20 ) ( 20 20 ) + PLACED ( 30000 94300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 31000 94300 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_1 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - chain_2 ( flop_b QN ) ( flop_c SI ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - west0_valid ( PIN west0_valid ) ( flop_c D ) + USE SIGNAL ;
END NETS
END DESIGN
