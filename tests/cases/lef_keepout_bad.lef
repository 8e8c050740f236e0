VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lef_keepout_bad
  CLASS BLOCK ;
  SIZE 30 BY 30 ;
  OBS
    LAYER M1 ;
     RECT  0 0 30 10 ;
     RECT  0 20 30 30 ;
    LAYER M3 ;
     RECT  12 12 14 14 ;
    LAYER M5 ;
     RECT  0 0 30 30 ;
    LAYER M7 ;
     RECT  0 0 30 30 ;
  END
END lef_keepout_bad

END LIBRARY
