# Floorplan that the floorplan check must refuse: port1_a1 stands upright (N) in
# the north band, core_clk is on the west edge, M3 is open over the keep-out and
# the core holds few cells. Its one chain ends on a synchronizer's first stage,
# u_spare_flop is on no chain, u_gated_flop is behind a clock gate but no scan
# flop, and scan_in[1] to scan_in[11] are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunstable_ofdm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 287280 287280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5240 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 284850 N DO 5240 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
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
    - u_first_flop SDFHx1_ASAP7_75t_R + PLACED ( 200016 140130 ) N ;
    - u_status_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 202014 140130 ) N ;
    - u_spare_flop SDFHx1_ASAP7_75t_R + PLACED ( 204012 140130 ) N ;
    - u_gated_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 206010 140130 ) N ;
    - u_clock_gate ICGx1_ASAP7_75t_R + PLACED ( 208008 140130 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 210006 140130 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 140004 ) N ;
    - re_tvalid + NET re_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 120012 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 180012 287268 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200016 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 202032 12 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 204048 12 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - LAYER M2 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - LAYER M4 RECT ( 68148 96390 ) ( 162540 190890 ) ;
    - PLACEMENT RECT ( 68148 96390 ) ( 162540 190890 ) ;
END BLOCKAGES
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_first_flop CLK ) ( u_status_sync.meta CLK ) ( u_spare_flop CLK ) ( u_clock_gate CLK ) ;
    - re_tvalid ( PIN re_tvalid ) ;
    - ring_clk ( PIN ring_clk ) ;
    - gated_clk ( u_clock_gate GCLK ) ( u_gated_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first_flop SI ) ;
    - chain_0_1 ( u_first_flop QN ) ( u_status_sync.meta SI ) ;
    - chain_0_2 ( u_status_sync.meta QN ) ( scan_out_gate_0 A ) ;
    - test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) ;
END NETS
END DESIGN
