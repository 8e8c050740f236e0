# Floorplan that the floorplan check must refuse: port1_a1 stands upright (N) in
# the north band, core_clk is on the west edge, M3 is open over the keep-out and
# the core holds no cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunstable_ofdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 287280 287280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 284850 N DO 5240 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - grid_a0 fakeram7_256x256 + FIXED ( 2160 2160 ) FN ;
    - grid_a1 fakeram7_256x256 + FIXED ( 55410 2160 ) N ;
    - grid_b0 fakeram7_256x256 + FIXED ( 2160 201096 ) S ;
    - grid_b1 fakeram7_256x256 + FIXED ( 55410 201096 ) FS ;
    - port0_a0 fakeram7_256x256 + FIXED ( 88660 2160 ) FN ;
    - port0_a1 fakeram7_256x256 + FIXED ( 141910 2160 ) N ;
    - port0_b0 fakeram7_256x256 + FIXED ( 198620 2160 ) FN ;
    - port0_b1 fakeram7_256x256 + FIXED ( 251870 2160 ) N ;
    - port1_a0 fakeram7_256x256 + FIXED ( 88660 201096 ) S ;
    - port1_a1 fakeram7_256x256 + FIXED ( 141910 201096 ) N ;
    - port1_b0 fakeram7_256x256 + FIXED ( 198620 201096 ) S ;
    - port1_b1 fakeram7_256x256 + FIXED ( 251870 201096 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 140004 ) N ;
    - re_tvalid + NET re_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 120012 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180012 287268 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - LAYER M2 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - LAYER M4 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - PLACEMENT RECT ( 68148 96390 ) ( 162540 190890 ) ;
END BLOCKAGES
NETS 3 ;
    - core_clk ( PIN core_clk ) ;
    - re_tvalid ( PIN re_tvalid ) ;
    - ring_clk ( PIN ring_clk ) ;
END NETS
END DESIGN
