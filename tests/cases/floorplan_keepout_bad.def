# Outline of 300.24 um whose keep-out is a third of the core's side, centred on
# the core: 98.71 by 98.82 um at x = 71.172 um, y = 100.71 um, short of the
# 100.08 um square that one ninth of the outline needs on every side.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunstable_ofdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300240 300240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 297810 N DO 5480 BY 1 STEP 54 0 ;
BLOCKAGES 5 ;
    - LAYER M1 RECT ( 71172 100710 ) ( 169884 199530 ) ;
    - LAYER M2 RECT ( 71172 100710 ) ( 169884 199530 ) ;
    - LAYER M3 RECT ( 71172 100710 ) ( 169884 199530 ) ;
    - LAYER M4 RECT ( 71172 100710 ) ( 169884 199530 ) ;
    - PLACEMENT RECT ( 71172 100710 ) ( 169884 199530 ) ;
END BLOCKAGES
END DESIGN
