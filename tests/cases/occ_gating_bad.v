// Two OCCs and the ring mux, each as in rtl/occ.sv and rtl/clock_mux.sv with flat names. The core
// OCC's gate enable comes from a port that occ_gating_bad.sdc makes too late for its clock; the
// sample OCC's enable is tied high, so its gate has no timed enable check.
module occ_gating_bad (core_clk, sample_clk, ring_clk, test_clk, test_mode, scan_en, enable, d,
                       q_core, q_sample, q_ring);
  input core_clk, sample_clk, ring_clk, test_clk, test_mode, scan_en, enable, d;
  output q_core, q_sample, q_ring;
  wire test_enable, test_mode_n, one;
  wire core_latched, core_select, core_select_n, core_gated, core_root;
  wire sample_latched, sample_select, sample_select_n, sample_gated, sample_root;
  wire ring_root;
  INVx1_ASAP7_75t_R u_test_inv (.A(test_mode), .Y(test_enable));
  INVx1_ASAP7_75t_R u_ring_inv (.A(test_mode), .Y(test_mode_n));
  TIEHIx1_ASAP7_75t_R u_high (.H(one));

  DLLx1_ASAP7_75t_R \u_core_occ.u_select_latch  (.CLK(test_clk), .D(scan_en), .Q(core_latched));
  AND2x2_ASAP7_75t_R u_core_select (.A(test_mode), .B(core_latched), .Y(core_select));
  ICGx1_ASAP7_75t_R \u_core_occ.u_gate.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_enable), .GCLK(core_gated));
  INVx1_ASAP7_75t_R \u_core_occ.u_mux.u_select_inv  (.A(core_select), .Y(core_select_n));
  AO22x2_ASAP7_75t_R \u_core_occ.u_mux.u_mux  (.A1(core_gated), .A2(core_select_n), .B1(test_clk),
    .B2(core_select), .Y(core_root));
  DFFHQNx1_ASAP7_75t_R u_core_flop (.CLK(core_root), .D(d), .QN(q_core));

  DLLx1_ASAP7_75t_R \u_sample_occ.u_select_latch  (.CLK(test_clk), .D(scan_en), .Q(sample_latched));
  AND2x2_ASAP7_75t_R u_sample_select (.A(test_mode), .B(sample_latched), .Y(sample_select));
  ICGx1_ASAP7_75t_R \u_sample_occ.u_gate.u_icg  (.CLK(sample_clk), .ENA(one), .SE(test_enable), .GCLK(sample_gated));
  INVx1_ASAP7_75t_R \u_sample_occ.u_mux.u_select_inv  (.A(sample_select), .Y(sample_select_n));
  AO22x2_ASAP7_75t_R \u_sample_occ.u_mux.u_mux  (.A1(sample_gated), .A2(sample_select_n), .B1(test_clk),
    .B2(sample_select), .Y(sample_root));
  DFFHQNx1_ASAP7_75t_R u_sample_flop (.CLK(sample_root), .D(d), .QN(q_sample));

  AO22x2_ASAP7_75t_R \u_ring_mux.u_mux  (.A1(ring_clk), .A2(test_mode_n), .B1(test_clk), .B2(test_mode),
    .Y(ring_root));
  DFFHQNx1_ASAP7_75t_R u_ring_flop (.CLK(ring_root), .D(d), .QN(q_ring));
endmodule
