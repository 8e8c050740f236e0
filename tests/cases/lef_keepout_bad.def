VERSION 5.8 ;
DESIGN lef_keepout_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 10000 10000 ) ( 20000 20000 ) ;
    - LAYER M3 RECT ( 10000 10000 ) ( 20000 20000 ) ;
END BLOCKAGES
END DESIGN
