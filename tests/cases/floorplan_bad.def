VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN samoa_hpf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 4 ;
    - u_successor.gen_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 5000 4000 ) E ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 32000 30000 ) N ;
    - spare_inverter INVx1_ASAP7_75t_R + PLACED ( 34000 30000 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 96 )
        + PLACED ( 22000 0 ) N ;
    - miss_valid + NET miss_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 96 24 )
        + PLACED ( 50000 40000 ) W ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - chain_0_1 ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) + USE SIGNAL ;
    - miss_valid ( PIN miss_valid ) ( first_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
