VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN timing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - clock_a BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - clock_b BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - clock_c BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 4320 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 1000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 3000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 96 )
        + PLACED ( 5000 0 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( clock_a A ) ( launch CLK ) + USE CLOCK ;
    - clock_1 ( clock_a Y ) ( clock_b A ) + USE CLOCK ;
    - clock_2 ( clock_b Y ) ( clock_c A ) + USE CLOCK ;
    - clock_3 ( clock_c Y ) ( capture CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( launch D ) + USE SIGNAL ;
    - launch_qn ( launch QN ) ( hold1 A ) + USE SIGNAL ;
    - padded ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( hold2 Y ) ( capture D ) + USE SIGNAL ;
END NETS
END DESIGN
