VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 1080 ) ;
COMPONENTS 2 ;
    - u_inv INVx1_CASE + PLACED ( 540 0 ) N ;
    - u_nand NAND2x1_CASE + PLACED ( 1080 270 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 2000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 2000 * ) ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 2000 270 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 675 225 ) ( 1107 * )
      NEW M2 ( 1107 225 ) ( * 400 )
      NEW M1 ( 675 225 ) VIA12
      NEW M1 ( 1107 400 ) VIA12 ;
    - n2 ( u_nand Y ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 567 150 ) ( 1305 * )
      NEW M2 ( 1305 150 ) ( * 450 )
      NEW M2 ( 1305 450 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 567 180 ) ( 567 100 )
      NEW M1 ( 1305 450 ) VIA12
      NEW M1 ( 567 150 ) VIA12 ;
END NETS
END DESIGN
