// Two-entry AXI4-Stream register slice with a registered ready and the stream's stop rule.
module axis_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,

  // STOP RULE
  // While run is 0 a beat is taken only to finish a begun packet, or, with start_one, to start
  // one packet. start_one must come from flops and must fall once the beat that it lets in is
  // in the entries, so that it starts a single packet.
  input  logic             run,
  input  logic             start_one,
  output logic             idle,                 // entries empty, no packet begun, no take

  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tvalid,
  input  logic             s_tlast,
  output logic             s_tready,

  output logic [WIDTH-1:0] m_tdata,
  output logic             m_tvalid,
  output logic             m_tlast,
  input  logic             m_tready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_last;
  logic             skid_valid;
  logic             ready_q;
  logic             take;
  logic             out_free;
  logic             skid_valid_next;
  logic             in_packet;                  // a beat without tlast taken since the last tlast
  logic             in_packet_next;

  assign s_tready = ready_q;
  assign take = s_tvalid && ready_q;
  assign out_free = !m_tvalid || m_tready;

  // While the skid entry is full ready is low, so no beat arrives when it drains.
  always_comb begin
    skid_valid_next = skid_valid;
    if (out_free) begin
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        m_tdata <= skid_data;
        m_tlast <= skid_last;
      end else begin
        m_tdata <= s_tdata;
        m_tlast <= s_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_tvalid <= 1'b0;
    end else if (out_free) begin
      m_tvalid <= skid_valid || take;
    end
  end

  // SKID ENTRY
  always_ff @(posedge clk) begin
    if (!out_free && take) begin
      skid_data <= s_tdata;
      skid_last <= s_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // PACKET TRACKER
  // Counts at the port, so it covers the beats that still sit in the entries.
  assign in_packet_next = take ? !s_tlast : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
    end
  end

  assign idle = !m_tvalid && !skid_valid && !in_packet && !take;

  // READY
  // Cleared by the early port reset, which leads rst by one cycle on both edges,
  // so no beat is taken at an edge where the entries are still in reset. In the
  // cycle between the two releases rst stands for the flush's start_one, whose
  // flops a one-cycle reset has not yet cleared, so ready rises at the same edge
  // as without the stop rule.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && (rst || run || in_packet_next || (start_one && !take));
    end
  end

endmodule
