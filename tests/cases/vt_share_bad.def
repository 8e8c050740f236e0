VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_share_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_slow0 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_slow1 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_fill0 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
