// Paces both antenna ports out of the clock-crossing FIFO, one sample pair every R sample clocks.
module sample_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic [2:0]  rate_log2,
  input  logic        run,
  input  logic        applied,
  input  logic        underflow_clear,

  input  logic [64:0] fifo_rdata,               // {symbol_start, port 1 {I, Q}, port 0 {I, Q}}
  input  logic        fifo_rvalid,
  output logic        fifo_rpop,

  output logic [31:0] tx0_data,
  output logic        tx0_valid,
  output logic [31:0] tx1_data,
  output logic        tx1_valid,
  output logic        underflow
);

  logic       started;
  logic       armed;                            // a sample has left since run rose
  logic [5:0] slot_count;
  logic [5:0] rate_mask;
  logic       slot_due;
  logic       first_pop;
  logic       discard;
  logic       send;

  // RATE 0 paces as 1, so that a valid never follows another in the next cycle.
  assign rate_mask = (rate_log2 == 3'd0) ? 6'd1 : 6'((7'd1 << rate_log2) - 7'd1);
  assign slot_due = started && ((slot_count & rate_mask) == 6'd0);

  // Output begins on a symbol start, so entries left from a dropped symbol are discarded.
  assign first_pop = !started && applied && fifo_rvalid && fifo_rdata[64];
  assign discard = !started && applied && fifo_rvalid && !fifo_rdata[64];
  assign send = first_pop || (slot_due && fifo_rvalid);
  assign fifo_rpop = send || discard;

  // SLOT TIMING
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      slot_count <= '0;
    end else begin
      if (first_pop) begin
        started <= 1'b1;
        slot_count <= 6'd1;
      end else begin
        slot_count <= slot_count + 6'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx0_data <= '0;
      tx1_data <= '0;
    end else if (send) begin
      tx0_data <= fifo_rdata[31:0];
      tx1_data <= fifo_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      tx0_valid <= 1'b0;
      tx1_valid <= 1'b0;
    end else begin
      tx0_valid <= send;
      tx1_valid <= send;
    end
  end

  // UNDERFLOW
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      underflow <= 1'b0;
    end else begin
      if (!run) begin
        armed <= 1'b0;
      end else if (send) begin
        armed <= 1'b1;
      end
      if (underflow_clear) begin
        underflow <= 1'b0;
      end else if (slot_due && !fifo_rvalid && run && armed) begin
        underflow <= 1'b1;
      end
    end
  end

endmodule
