`timescale 1ns/1ps

module ring_two_copies_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD   = 0.88889;
  localparam realtime SAMPLE_PERIOD = 2.03451;
  localparam realtime RING_PERIOD   = 10.0;
  localparam realtime TEST_PERIOD   = 10.0;

  localparam int RESET_CYCLES = 16;             // ring cycles

  localparam logic [15:0] ID       = 16'h00;
  localparam logic [15:0] REVISION = 16'h03;
  localparam logic [15:0] CP_LEN   = 16'h06;
  localparam logic [15:0] MARKER   = 16'hA5C3;  // data word of a frame nobody serves

  logic core_clk   = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk   = 1'b0;
  logic test_clk   = 1'b0;

  always #(CORE_PERIOD / 2)   core_clk   = ~core_clk;
  always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  always #(RING_PERIOD / 2)   ring_clk   = ~ring_clk;
  always #(TEST_PERIOD / 2)   test_clk   = ~test_clk;

  // SHARED INPUTS
  logic         core_rst_n    = 1'b0;
  logic         sample_rst_n  = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic [15:0]  ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;

  // PER COPY OUTPUTS
  logic         re_tready [2];
  logic         desc_tready [2];
  logic [31:0]  tx0_data [2];
  logic         tx0_valid [2];
  logic [31:0]  tx1_data [2];
  logic         tx1_valid [2];
  logic [11:0]  scan_out [2];
  logic [15:0]  link_data, ring_out_data;
  logic         link_valid, ring_out_valid;

  // COPIES
  dunstable_ofdm copy0 (
    .core_clk, .core_rst_n, .sample_clk, .sample_rst_n, .ring_clk, .ring_rst_n, .test_clk,
    .re_tdata('0), .re_tvalid(1'b0), .re_tlast(1'b0), .re_tready(re_tready[0]),
    .desc_tdata('0), .desc_tvalid(1'b0), .desc_tlast(1'b0), .desc_tready(desc_tready[0]),
    .tx0_data(tx0_data[0]), .tx0_valid(tx0_valid[0]), .tx1_data(tx1_data[0]), .tx1_valid(tx1_valid[0]),
    .ring_in_data, .ring_in_valid, .ring_out_data(link_data), .ring_out_valid(link_valid),
    .test_mode(1'b0), .scan_en(1'b0), .occ_core_en(1'b0), .occ_sample_en(1'b0),
    .scan_in('0), .scan_out(scan_out[0])
  );

  dunstable_ofdm copy1 (
    .core_clk, .core_rst_n, .sample_clk, .sample_rst_n, .ring_clk, .ring_rst_n, .test_clk,
    .re_tdata('0), .re_tvalid(1'b0), .re_tlast(1'b0), .re_tready(re_tready[1]),
    .desc_tdata('0), .desc_tvalid(1'b0), .desc_tlast(1'b0), .desc_tready(desc_tready[1]),
    .tx0_data(tx0_data[1]), .tx0_valid(tx0_valid[1]), .tx1_data(tx1_data[1]), .tx1_valid(tx1_valid[1]),
    .ring_in_data(link_data), .ring_in_valid(link_valid), .ring_out_data, .ring_out_valid,
    .test_mode(1'b0), .scan_en(1'b0), .occ_core_en(1'b0), .occ_sample_en(1'b0),
    .scan_in('0), .scan_out(scan_out[1])
  );

  // RETURNING WORDS
  logic [15:0] returned [$];
  int failures = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid !== 1'b0) returned.push_back(ring_out_data);
  end

  function automatic logic [15:0] header(bit write, int hops);
    return {1'b0, write, 4'(hops), 10'd0};
  endfunction

  // Sends one frame, waits for it to leave copy1 and checks the header and data that come back.
  task automatic frame(string name, logic [15:0] head, logic [15:0] address, logic [15:0] data,
                       logic [15:0] expect_head, logic [15:0] expect_data);
    logic [15:0] words [3] = '{head, address, data};

    returned.delete();
    foreach (words[index]) begin
      @(negedge ring_clk);
      ring_in_data  = words[index];
      ring_in_valid = 1'b1;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (8) @(negedge ring_clk);

    if (returned.size() != 3) begin
      $display("FAIL %s: %0d words returned", name, returned.size());
      failures++;
    end else if (returned[0] !== expect_head || returned[1] !== address || returned[2] !== expect_data) begin
      $display("FAIL %s: returned %h %h %h, expected %h %h %h", name, returned[0], returned[1],
               returned[2], expect_head, address, expect_data);
      failures++;
    end else begin
      $display("%s: %h %h %h", name, returned[0], returned[1], returned[2]);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(negedge ring_clk);
    core_rst_n   = 1'b1;
    sample_rst_n = 1'b1;
    ring_rst_n   = 1'b1;
    repeat (20) @(negedge ring_clk);

    // writes
    frame("write CP_LEN copy0", header(1, 0), CP_LEN, 16'd100, header(1, 0) | 16'h8000, 16'd100);
    frame("write CP_LEN copy1", header(1, 1), CP_LEN, 16'd200, header(1, 0) | 16'h8000, 16'd200);

    // reads
    frame("read CP_LEN copy0", header(0, 0), CP_LEN, '0, 16'h8000, 16'd100);
    frame("read CP_LEN copy1", header(0, 1), CP_LEN, '0, 16'h8000, 16'd200);
    frame("read ID copy0", header(0, 0), ID, '0, 16'h8000, 16'h0FD1);
    frame("read ID copy1", header(0, 1), ID, '0, 16'h8000, 16'h0FD1);
    frame("read REVISION copy0", header(0, 0), REVISION, '0, 16'h8000, 16'h0300);
    frame("read REVISION copy1", header(0, 1), REVISION, '0, 16'h8000, 16'h0300);

    // The frame is sent as a write so that a node serving it by mistake also changes CP_LEN.
    frame("write CP_LEN hops 2", header(1, 2), CP_LEN, MARKER, header(1, 0), MARKER);
    frame("read CP_LEN hops 2", header(0, 2), CP_LEN, MARKER, header(0, 0), MARKER);
    frame("read CP_LEN copy0 again", header(0, 0), CP_LEN, '0, 16'h8000, 16'd100);
    frame("read CP_LEN copy1 again", header(0, 1), CP_LEN, '0, 16'h8000, 16'd200);

    if (failures != 0) begin
      $fatal(1, "RING TWO COPIES FAIL: %0d frames wrong", failures);
    end
    $display("RING TWO COPIES PASS");
    $finish;
  end

endmodule
