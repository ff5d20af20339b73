VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
END M2

# the kit's V1 via, whose M1 enclosure is 18 nm wide and 22 nm tall
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

END LIBRARY
