VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1775 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 57570 FS DO 1775 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_front.u_bin_a0.u_ram fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - u_front.u_bin_b0.u_ram fakeram_256x128 + FIXED ( 30000 2160 ) N ;
    - near_macro BUFx2_ASAP7_75t_L + PLACED ( 19000 10000 ) N ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 50000 30000 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 52000 30000 ) N ;
    - plain DFFHQNx1_ASAP7_75t_L + PLACED ( 54000 30000 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 50000 30000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 60000 24 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 61000 24 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 62000 24 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 63000 24 ) N ;
    - s_axis_rd_tdata[0] + NET s_axis_rd_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 64000 24 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 100000 1000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( first CLK ) ( second CLK ) ( plain CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_q ( first QN ) ( near_macro A ) + USE SIGNAL ;
    - second_q ( second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - s_axis_rd_tdata[0] ( PIN s_axis_rd_tdata[0] ) ( plain D ) + USE SIGNAL ;
END NETS
END DESIGN
