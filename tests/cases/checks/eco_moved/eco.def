VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 90000 ) ;
COMPONENTS 10 ;
    - u_front.u_ext0.u_ram fakeram_256x128 + FIXED ( 20540 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_a.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_a.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_a.gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_a.gate_1 NAND2x1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 0 270 ) FS ;
    - u_a.gate_2 NAND2x1_ASAP7_75t_L + PLACED ( 1000 270 ) S ;
    - u_a.gate_3 NAND2x1_ASAP7_75t_L + PLACED ( 2000 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 6000 0 ) N ;
    - FILLER_1_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 3000 270 ) FS ;
END COMPONENTS
END DESIGN
