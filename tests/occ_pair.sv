// The two OCCs as the block connects them, for the OCC simulation of the RTL. The netlist runs
// take the same module, with the same ports, from scripts/occ_extract.py.
module occ_pair (
  input  logic core_clk,
  input  logic sample_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic occ_core_en,
  input  logic occ_sample_en,
  output logic core_clk_out,
  output logic sample_clk_out
);

  occ u_core_occ (
    .pll_clk       (core_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_core_en),
    .clk_out       (core_clk_out)
  );

  occ u_sample_occ (
    .pll_clk       (sample_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .capture_enable(occ_sample_en),
    .clk_out       (sample_clk_out)
  );

endmodule
