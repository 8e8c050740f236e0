module clock_report_bad_root (core_clk, test_clk, test_mode, enable, d, q);
  input core_clk, test_clk, test_mode, enable, d;
  output q;
  wire zero, slow, gated, select_n, root;
  wire [3:0] count;
  TIELOx1_ASAP7_75t_R u_low (.L(zero));
  HB1xp67_ASAP7_75t_R wire15601 (.A(core_clk), .Y(slow));
  ICGx1_ASAP7_75t_R u_icg (.CLK(slow), .ENA(enable), .SE(zero), .GCLK(gated));
  INVx1_ASAP7_75t_R u_select_inv (.A(test_mode), .Y(select_n));
  AO22x2_ASAP7_75t_R u_mux (.A1(gated), .A2(select_n), .B1(test_clk), .B2(test_mode), .Y(root));
  DFFHQNx1_ASAP7_75t_R u_count_0 (.CLK(slow), .D(d), .QN(count[0]));
  DFFHQNx1_ASAP7_75t_R u_count_1 (.CLK(slow), .D(d), .QN(count[1]));
  DFFHQNx1_ASAP7_75t_R u_count_2 (.CLK(slow), .D(d), .QN(count[2]));
  DFFHQNx1_ASAP7_75t_R u_count_3 (.CLK(slow), .D(d), .QN(count[3]));
  DFFHQNx1_ASAP7_75t_R u_sink (.CLK(root), .D(d), .QN(q));
endmodule
