VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 3 ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 10000 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 2000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 18000 0 ) N ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( first D ) + USE SIGNAL ;
    - first_n ( first QN ) ( second D ) + USE SIGNAL ;
    - second_n ( second QN ) ( driver A ) + USE SIGNAL ;
    - data_out ( driver Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
