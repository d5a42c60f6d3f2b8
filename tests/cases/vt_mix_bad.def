VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - fast_inverter INVx1_ASAP7_75t_SL + PLACED ( 2000 2160 ) N ;
    - fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - fast_buffer BUFx2_ASAP7_75t_SL + PLACED ( 6000 2160 ) N ;
    - slow_inverter INVx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - middle_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 4320 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 10000 2160 ) N ;
END COMPONENTS
END DESIGN
