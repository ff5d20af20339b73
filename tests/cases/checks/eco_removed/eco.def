VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 2160 ) ;
COMPONENTS 40 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_a.flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_a.flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_a.flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_a.flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_a.flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_a.flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_a.flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - u_a.flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - u_a.flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - u_a.flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_a.flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
    - u_a.flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - u_a.flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 13000 0 ) N ;
    - u_a.flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 14000 0 ) N ;
    - u_a.flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 15000 0 ) N ;
    - u_a.flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 16000 0 ) N ;
    - u_a.flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 17000 0 ) N ;
    - u_a.flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 18000 0 ) N ;
    - u_a.flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 19000 0 ) N ;
    - u_a.flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 20000 0 ) N ;
    - u_a.gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 21000 0 ) N ;
    - u_a.gate_1 NAND2x1_ASAP7_75t_L + PLACED ( 22000 0 ) N ;
    - u_a.gate_4 NAND2x1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_a.gate_5 NAND2x1_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - u_a.gate_6 NAND2x1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - u_a.gate_7 NAND2x1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - u_a.gate_8 NAND2x1_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - u_a.gate_9 NAND2x1_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - u_a.gate_10 NAND2x1_ASAP7_75t_L + PLACED ( 6000 270 ) N ;
    - u_a.gate_11 NAND2x1_ASAP7_75t_L + PLACED ( 7000 270 ) N ;
    - u_a.gate_12 NAND2x1_ASAP7_75t_L + PLACED ( 8000 270 ) N ;
    - u_a.gate_13 NAND2x1_ASAP7_75t_L + PLACED ( 9000 270 ) N ;
    - u_a.gate_14 NAND2x1_ASAP7_75t_L + PLACED ( 10000 270 ) N ;
    - u_a.gate_15 NAND2x1_ASAP7_75t_L + PLACED ( 11000 270 ) N ;
    - u_a.gate_16 NAND2x1_ASAP7_75t_L + PLACED ( 12000 270 ) N ;
    - u_a.gate_17 NAND2x1_ASAP7_75t_L + PLACED ( 13000 270 ) N ;
    - u_a.gate_18 NAND2x1_ASAP7_75t_L + PLACED ( 14000 270 ) N ;
    - u_a.gate_19 NAND2x1_ASAP7_75t_L + PLACED ( 15000 270 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 16000 270 ) N ;
END COMPONENTS
END DESIGN
