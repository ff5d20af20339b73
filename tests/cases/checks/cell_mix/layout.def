VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 9784 0 ) N ;
    - u_a.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_a.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_a.sum_0 XOR2x2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - u_a.sum_1 XOR2x2_ASAP7_75t_SL + PLACED ( 6000 0 ) N ;
    - u_a.sum_2 NAND2x1_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
    - u_a.drive_0 BUFx2_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - hold_12 BUFx2_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - rebuffer_7 BUFx2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - delay_3 HB4xp67_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - u_a.keep_0 INVx1_ASAP7_75t_L + PLACED ( 6000 270 ) N ;
END COMPONENTS
END DESIGN
