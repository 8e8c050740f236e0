// On-chip clock controller: functional clock, scan shift clock or a two-pulse capture burst.
module occ (
  input  logic pll_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_enable,
  output logic clk_out
);

  logic shift_latched;                          // scan_en retimed to test_clk low
  logic shift_select;                           // 1 passes test_clk
  logic shift_synced;
  logic shift_previous;
  logic [1:0] burst;                            // one bit per capture pulse
  logic gate_enable;
  logic pll_gated;

  // SELECT LATCH
  // The latch is open while test_clk is low, so the select never changes under a
  // high test_clk. It is a kit cell so that the gate-level simulation sees a latch.
  DLLx1_ASAP7_75t_R u_select_latch (
    .CLK(test_clk),
    .D  (scan_en),
    .Q  (shift_latched)
  );

  assign shift_select = test_mode & shift_latched;

  // CAPTURE BURST
  // These flops run on the ungated PLL clock and stay out of the scan chains.
  // Outside test mode they are held clear, so they need no reset of their own.
  sync_2ff #(.WIDTH(1)) u_select_sync (
    .clk(pll_clk),
    .rst(~test_mode),
    .d  (shift_select),
    .q  (shift_synced)
  );

  always_ff @(posedge pll_clk) begin
    if (!test_mode) begin
      shift_previous <= 1'b0;
      burst          <= 2'b00;
    end else begin
      shift_previous <= shift_synced;
      burst          <= {burst[0], shift_previous & ~shift_synced & capture_enable};
    end
  end

  assign gate_enable = |burst;

  // GATE AND MUX
  // With test_mode low the gate's test pin holds it open and the mux takes the PLL
  // side, whatever the latch or test_clk holds. In test mode the gate is closed
  // except during a burst, and the burst starts only after the select has settled,
  // so the select switches while both mux inputs are low. scan_en must stay low
  // for half a test_clk period plus six and a half PLL cycles, or the select could
  // return to test_clk during the burst.
  clock_gate u_gate (
    .clk        (pll_clk),
    .enable     (gate_enable),
    .test_enable(~test_mode),
    .gclk       (pll_gated)
  );

  clock_mux u_mux (
    .clk0   (pll_gated),
    .clk1   (test_clk),
    .select (shift_select),
    .clk_out(clk_out)
  );

endmodule
