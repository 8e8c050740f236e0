`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD   = 0.88889;
  localparam realtime SAMPLE_PERIOD = 2.03451;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime TEST_PERIOD   = 10.0;

  localparam int RESET_CYCLES = 16;             // ring cycles, 180 core cycles
  localparam int RUN_CYCLES   = 1000;           // ring cycles after release
  localparam int SETTLE_EDGES = 6;              // port flops clear at the third edge

  logic core_clk   = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk   = 1'b0;
  logic test_clk   = 1'b0;

  always #(CORE_PERIOD / 2)   core_clk   = ~core_clk;
  always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  always #(RING_PERIOD / 2)   ring_clk   = ~ring_clk;
  always #(TEST_PERIOD / 2)   test_clk   = ~test_clk;

  // DUT
  logic         core_rst_n    = 1'b0;
  logic         sample_rst_n  = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [63:0]  re_tdata      = '0;
  logic         re_tvalid     = 1'b0;
  logic         re_tlast      = 1'b0;
  logic [127:0] desc_tdata    = '0;
  logic         desc_tvalid   = 1'b0;
  logic         desc_tlast    = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic         occ_core_en   = 1'b0;
  logic         occ_sample_en = 1'b0;
  logic [11:0]  scan_in       = '0;

  logic         re_tready;
  logic         desc_tready;
  logic [31:0]  tx0_data;
  logic         tx0_valid;
  logic [31:0]  tx1_data;
  logic         tx1_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_valid;
  logic [11:0]  scan_out;

  dunstable_ofdm dut (.*);

  // CHECKS
  bit checking = 1'b1;
  int core_edges = 0;
  int sample_edges = 0;
  int ring_edges = 0;
  int ring_words = 0;
  logic [15:0] ring_reply [3];

  // The first unknown of each output is reported with its time, the rest counted.
  int unknown_cycles [string];

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        $display("RESET X CHECK FAIL: %s is %0h at %0.3f ns", name, value, $realtime);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(posedge core_clk)   core_edges++;
  always @(posedge sample_clk) sample_edges++;
  always @(posedge ring_clk)   ring_edges++;

  always @(negedge core_clk) begin
    if (checking && core_edges >= SETTLE_EDGES) begin
      expect_known("re_tready", re_tready);
      expect_known("desc_tready", desc_tready);
      expect_known("scan_out", scan_out);
    end
  end

  always @(negedge sample_clk) begin
    if (checking && sample_edges >= SETTLE_EDGES) begin
      expect_known("tx0_valid", tx0_valid);
      expect_known("tx1_valid", tx1_valid);
      if (tx0_valid === 1'b1) expect_known("tx0_data", tx0_data);
      if (tx1_valid === 1'b1) expect_known("tx1_data", tx1_data);
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_edges >= SETTLE_EDGES) begin
      expect_known("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data);
        if (ring_words < 3) ring_reply[ring_words] = ring_out_data;
        ring_words++;
      end
    end
  end

  // RING READ
  task automatic ring_send(logic [15:0] word);
    @(negedge ring_clk);
    ring_in_data  = word;
    ring_in_valid = 1'b1;
  endtask

  // SEQUENCE
  // Every reset is held from time 0, so the synchronizers fill with the asserted
  // level before the checks start, and all three are released together.
  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n   = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (20) @(negedge ring_clk);
    ring_send(16'h0000);                        // read, hops 0
    ring_send(16'h0000);                        // ID
    ring_send(16'h0000);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    repeat (RUN_CYCLES - 24) @(negedge ring_clk);
    checking = 1'b0;

    $display("checked %0d core, %0d sample and %0d ring cycles", core_edges - SETTLE_EDGES,
             sample_edges - SETTLE_EDGES, ring_edges - SETTLE_EDGES);
    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d of its cycles", name, unknown_cycles[name]);
    end
    if (ring_words != 3) begin
      $fatal(1, "RESET X CHECK FAIL: %0d ring words returned for one read frame", ring_words);
    end
    $display("ring read returned %h %h %h", ring_reply[0], ring_reply[1], ring_reply[2]);
    if (unknown_cycles.num() != 0) begin
      $fatal(1, "RESET X CHECK FAIL: %0d outputs unknown", unknown_cycles.num());
    end
    $display("RESET X CHECK PASS");
    $finish;
  end

endmodule
