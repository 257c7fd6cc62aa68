VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb_way ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 88000 174960 ) ;
COMPONENTS 3 ;
    - u_bank0 fakeram_256x128 + FIXED ( 0 3504 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 17000 10000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -108 ) ( 12 108 )
        + FIXED ( 40000 174852 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -12 -108 ) ( 12 108 )
        + FIXED ( 41000 108 ) N ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
