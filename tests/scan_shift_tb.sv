`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam realtime TEST_PERIOD = 10.0;

  // SETTINGS
  // The search window must exceed the longest chain. The flop count comes from the
  // netlist, so that the chains together must hold every scan flop.
  int search_length;
  int scan_flops;

  initial begin
    if (!$value$plusargs("search_length=%d", search_length)) search_length = 2048;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) scan_flops = 0;
  end

  // DUT
  logic              core_clk;
  logic              sample_clk;
  logic              ring_clk;
  logic              test_clk;
  logic              core_rst_n;
  logic              sample_rst_n;
  logic              ring_rst_n;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  dunstable_ofdm dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .sample_clk    (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_core_en   (1'b0),
    .occ_sample_en (1'b0),
    .re_tdata      (64'd0),
    .re_tvalid     (1'b0),
    .re_tlast      (1'b0),
    .re_tready     (),
    .desc_tdata    (128'd0),
    .desc_tvalid   (1'b0),
    .desc_tlast    (1'b0),
    .desc_tready   (),
    .ring_in_data  (16'd0),
    .ring_in_valid (1'b0),
    .ring_out_data (),
    .ring_out_valid(),
    .tx0_data      (),
    .tx0_valid     (),
    .tx1_data      (),
    .tx1_valid     (),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // HISTORY
  // Step k drives in_bits[k] before rising edge k and reads out_bits[k] just ahead of
  // it, so a chain of length L with a flop that inverts gives
  // out_bits[k + L] == in_bits[k] ^ L[0].
  logic [CHAINS-1:0] in_bits[$];
  logic [CHAINS-1:0] out_bits[$];

  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    #(TEST_PERIOD / 2 - 0.5);
    in_bits.push_back(value);
    out_bits.push_back(scan_out);
    #0.5 test_clk = 1'b1;
    #(TEST_PERIOD / 2) test_clk = 1'b0;
  endtask

  // PATTERN
  logic [30:0] lfsr = 31'h2545_f491;

  function automatic logic [CHAINS-1:0] next_random();
    logic [CHAINS-1:0] value;
    for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
      lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      value[bit_index] = lfsr[0];
    end
    return value;
  endfunction

  int length[CHAINS];
  int errors[CHAINS];
  int first_error[CHAINS];

  initial begin
    int marker_step;
    int last_step;
    int longest;
    int total;
    bit all_found;
    bit failed;

    // SHIFT MODE
    // The PLL clocks stay low: in shift every OCC mux passes test_clk, and the
    // select latch takes scan_en while test_clk is low.
    core_clk = 1'b0;
    sample_clk = 1'b0;
    ring_clk = 1'b0;
    test_clk = 1'b0;
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(TEST_PERIOD);

    // LENGTH
    // A flush of zeros, then a single one, whose arrival at scan_out gives the length.
    for (int step = 0; step < search_length; step++) shift('0);
    marker_step = in_bits.size();
    shift('1);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    for (int step = 1; step <= search_length; step++) begin
      shift('0);
      all_found = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && out_bits[marker_step + step][chain] !== out_bits[marker_step][chain]) begin
          length[chain] = step;
        end
        if (length[chain] == 0) all_found = 1'b0;
      end
      if (all_found) break;
    end

    // PSEUDO-RANDOM PASS
    // Every output bit from the marker on must equal the input bit one chain length
    // earlier, inverted once per flop.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    for (int step = 0; step < search_length + longest + 1; step++) shift(next_random());
    last_step = out_bits.size() - 1;

    failed = 1'b0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      if (length[chain] == 0) begin
        $display("chain %2d  length not found within %0d  FAIL", chain, search_length);
        failed = 1'b1;
        continue;
      end
      for (int step = marker_step; step <= last_step; step++) begin
        if (out_bits[step][chain] !== (in_bits[step - length[chain]][chain] ^ length[chain][0])) begin
          if (errors[chain] == 0) first_error[chain] = step;
          errors[chain]++;
        end
      end
      total += length[chain];
      if (errors[chain] == 0) begin
        $display("chain %2d  length %5d  PASS", chain, length[chain]);
      end else begin
        $display("chain %2d  length %5d  FAIL (%0d of %0d bits wrong, first at step %0d)",
                 chain, length[chain], errors[chain], last_step - marker_step + 1, first_error[chain]);
        failed = 1'b1;
      end
    end

    // FLOP COUNT
    if (scan_flops > 0) begin
      if (total == scan_flops) begin
        $display("chains hold %0d flops, all %0d scan flops of the netlist", total, scan_flops);
      end else begin
        $display("chains hold %0d flops, but the netlist has %0d scan flops", total, scan_flops);
        failed = 1'b1;
      end
    end else begin
      $display("chains hold %0d flops (netlist count not given)", total);
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
