// One OCC select latch and two scan flops in shift, with scan_en through a buffer as in the layout's tree.
module scan_en_bad (pll_clk, test_clk, test_mode, scan_en, scan_in, d, scan_out);
  input pll_clk, test_clk, test_mode, scan_en, scan_in, d;
  output scan_out;
  wire latched, select, select_n, root, scan_enable, chain;
  DLLx1_ASAP7_75t_R \u_core_occ.u_select_latch  (.CLK(test_clk), .D(scan_en), .Q(latched));
  AND2x2_ASAP7_75t_R u_core_select (.A(test_mode), .B(latched), .Y(select));
  INVx1_ASAP7_75t_R \u_core_occ.u_mux.u_select_inv  (.A(select), .Y(select_n));
  AO22x2_ASAP7_75t_R \u_core_occ.u_mux.u_mux  (.A1(pll_clk), .A2(select_n), .B1(test_clk), .B2(select),
    .Y(root));
  BUFx4_ASAP7_75t_R u_scan_en_buffer (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R u_first (.CLK(root), .D(d), .SE(scan_enable), .SI(scan_in), .QN(chain));
  SDFHx1_ASAP7_75t_R u_second (.CLK(root), .D(d), .SE(scan_enable), .SI(chain), .QN(scan_out));
endmodule
