VERSION 5.8 ;
DESIGN lef_keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 10000 10000 ) ( 20000 20000 ) ;
    - LAYER M2 RECT ( 10000 10000 ) ( 20000 20000 ) ;
    - LAYER M3 RECT ( 10000 10000 ) ( 20000 20000 ) ;
    - LAYER M4 RECT ( 10000 10000 ) ( 20000 20000 ) ;
    - LAYER M5 RECT ( 14000 17000 ) ( 16000 19000 ) ;
    - LAYER M6 RECT ( 14000 17000 ) ( 16000 19000 ) ;
    - LAYER M7 RECT ( 14000 17000 ) ( 16000 30000 ) ;
END BLOCKAGES
END DESIGN
