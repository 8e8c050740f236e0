// Reset synchronizer with an early copy for the port flops.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst,
  output logic port_rst
);

  logic early;                                  // second stage, one cycle ahead of rst
  logic late;

  // Both edges of the reset input are synchronized, so the block never sees an
  // asynchronous reset. Assertion therefore takes two cycles to reach port_rst.
  sync_2ff #(.WIDTH(1)) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (~rst_n_in),
    .q  (early)
  );

  always_ff @(posedge clk) begin
    late <= early;
  end

  // SCAN BYPASS
  assign port_rst = test_mode ? ~rst_n_in : early;
  assign rst      = test_mode ? ~rst_n_in : late;

endmodule
