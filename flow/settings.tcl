# DESIGN
set design dunstable_ofdm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 4

# LIBRARIES
set vt_flavors {R L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.52
set core_margin 2.16                        ;# die edge to core, for the pins
set outline_grid 2.16                       ;# rows, sites and M4 tracks meet here
set frozen_core_side 295.92                 ;# release 1.1's core, kept by every later base layout
set keepout_fraction [expr {1.0 / 3.0}]     ;# side of the keep-out over the outline's side
set keepout_center {0.40 0.50}              ;# share of the outline's width and height
set keepout_layers {M1 M2 M3 M4}
set min_row_span 14.0                       ;# narrower row areas get no taps
set block_keepout_strips 1                  ;# no cells between the SRAM bands and the keep-out

# SENSOR ACCESS
# The chip reaches its sensor and monitor in the keep-out on M7 from the north edge, and drops
# to M4 through a window inside the keep-out that M5 to M7 leave empty. Both sit between the
# supply straps, found after the grid is built.
set sensor_corridor_layer M7
set sensor_corridor_width 4.32              ;# 67 M7 tracks
set sensor_window_layers {M5 M6 M7}
set sensor_window_height 4.0
set sensor_window_inset 2.0                 ;# from the keep-out's north edge
set sensor_strap_clearance 0.2

# MACROS
# Each slot gives band, pair (west to east), place in the pair and the instance
# pattern. The west macro of a pair turns its pin edge east and the east macro
# west, so both open into the pair's channel.
set sram_master fakeram7_256x256
set sram_channel 20.0
set sram_halo 2.0
set sram_gap_after_pair 1                   ;# spare width goes east of this pair
set sram_slots {
  GA0   south 0 west *u_grid*side_a*layer0*
  GA1   south 0 east *u_grid*side_a*layer1*
  GB0   north 0 west *u_grid*side_b*layer0*
  GB1   north 0 east *u_grid*side_b*layer1*
  S0A0  south 1 west *u_sample_buffers*port*0*side*0*bank*0*
  S0A1  south 1 east *u_sample_buffers*port*0*side*0*bank*1*
  S0B0  south 2 west *u_sample_buffers*port*0*side*1*bank*0*
  S0B1  south 2 east *u_sample_buffers*port*0*side*1*bank*1*
  S1A0  north 1 west *u_sample_buffers*port*1*side*0*bank*0*
  S1A1  north 1 east *u_sample_buffers*port*1*side*0*bank*1*
  S1B0  north 2 west *u_sample_buffers*port*1*side*1*bank*0*
  S1B1  north 2 east *u_sample_buffers*port*1*side*1*bank*1*
}

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layers {M4 M5}
set frozen_pin_table signoff/release-1.2-pins.csv   ;# pins that every base layout keeps
set pin_edges {
  west  {re_* desc_*}
  east  {tx0_* tx1_* sample_clk sample_rst_n}
  north {ring_*}
  south {test_clk test_mode scan_en occ_core_en occ_sample_en scan_in* scan_out* core_clk core_rst_n}
}
set occ_core_spot {0.20 0.50}               ;# share of the way from the keep-out's east edge to the core's, and of the height

# POWER GRID
set supply_pin_layer M9
set sram_power_mw 4.0

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# PLACEMENT
set place_density_margin 0.20

# CLOCK ROOTS
set clock_ports {core_clk sample_clk ring_clk test_clk}
set clock_root_span 60.0                    ;# most wire, in um, behind one root buffer

# SCAN
set scan_flop_pattern DFFHQNx*
set scan_chain_count 12
set scan_chain_limit 1040
set scan_fill_clock core_clk
# The sample and ring flops (about 430) each start a chain that core flops fill up by location, so
# only two chains pass from one clock tree to another in shift.
set scan_seed_clocks {sample_clk ring_clk}
set scan_band_height 5.0                     ;# rows of the serpentine in a chain's slab
set scan_enable_port scan_en
set scan_mode_port test_mode
set scan_enable_fanout 24
set test_mode_fanout 6
set scan_tree_upper_fanout 6
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set sync_first_stage_pattern {*_sync.meta*}     ;# first stage of each synchronizer wrapper

# SPARE CELLS
# Groups for metal-only fixes, one a grid tile and more where a cell is left beyond the reach. The
# flops are scan flops, so that a fix can splice one into the nearest chain in metal; the floorplan
# and scan checks leave spare_* flops out of their chain counts.
set spare_pitch 28.0                        ;# grid over the core, um
set spare_pull 0.5                          ;# share of the way from a tile centre to its cells' centroid
set spare_reach 30.0                        ;# farthest function cell from a group centre, um
set spare_plan_reach 26.0                   ;# planned before legalization and repair move cells
set spare_sample_step 4.0                   ;# row samples for cells that repair adds later, um
set spare_group {
  flop0 SDFHx3_ASAP7_75t_L
  flop1 SDFHx3_ASAP7_75t_L
  nand2 NAND2x2_ASAP7_75t_L
  nor2  NOR2x2_ASAP7_75t_L
  inv   INVx4_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  and2  AND2x4_ASAP7_75t_L
  or2   OR2x4_ASAP7_75t_L
  xor2  XOR2x2_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set spare_hold_master TIELOx1_ASAP7_75t_L   ;# drives every input of its group
