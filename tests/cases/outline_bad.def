VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20000 ) ( 10000 20000 ) ( 10000 10000 ) ( 20000 10000 ) ( 20000 0 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - lone_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - filler FILLER_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
END COMPONENTS
END DESIGN
