// Length-31 Gold sequence generator, 32 output bits per step.
module gold_sequence (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,                     // restart from cinit
  input  logic [30:0] cinit,
  input  logic [1:0]  offset,                   // with load, c(0) lies 0, 120 or 168 bits further on
  input  logic        step,                     // advance the word by 32 bits
  output logic [31:0] word,                     // c(n) in bit 0 .. c(n + 31) in bit 31
  output logic        ready
);

  localparam int ADVANCE_STEPS = 50;            // 1600 / 32

  // OFFSETS
  // 1600 + 120 = 53 * 32 + 24 and 1600 + 168 = 55 * 32 + 8: one fine step of 24 or 8 bits, then
  // whole steps. Instances whose offset is tied to 0 keep only the whole step.
  localparam logic [1:0] OFFSET_NONE = 2'd0;
  localparam logic [1:0] OFFSET_120 = 2'd1;
  localparam logic [1:0] OFFSET_168 = 2'd2;

  logic [30:0] x1;                              // x1(n) in bit 0 .. x1(n + 30) in bit 30
  logic [30:0] x2;
  logic [62:0] x1_ext;
  logic [62:0] x2_ext;
  logic [5:0]  advance_count;
  logic [1:0]  fine;                            // fine step due in the first advance cycle

  // UNROLLED RECURRENCE
  // x1(n + 31) = x1(n + 3) ^ x1(n)
  // x2(n + 31) = x2(n + 3) ^ x2(n + 2) ^ x2(n + 1) ^ x2(n)
  always_comb begin
    x1_ext = {32'd0, x1};
    x2_ext = {32'd0, x2};
    for (int q = 31; q < 63; q++) begin
      x1_ext[q] = x1_ext[q - 28] ^ x1_ext[q - 31];
      x2_ext[q] = x2_ext[q - 28] ^ x2_ext[q - 29] ^ x2_ext[q - 30] ^ x2_ext[q - 31];
    end
  end

  assign word = x1_ext[31:0] ^ x2_ext[31:0];

  // STATE
  always_ff @(posedge clk) begin
    if (load) begin
      x1 <= 31'd1;
      x2 <= cinit;
    end else if (step || !ready) begin
      case (fine)
        OFFSET_120: begin
          x1 <= x1_ext[54:24];
          x2 <= x2_ext[54:24];
        end
        OFFSET_168: begin
          x1 <= x1_ext[38:8];
          x2 <= x2_ext[38:8];
        end
        default: begin
          x1 <= x1_ext[62:32];
          x2 <= x2_ext[62:32];
        end
      endcase
    end
  end

  // ready is kept equal to advance_count == 0 as a flop of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance_count <= '0;
      fine <= OFFSET_NONE;
      ready <= 1'b1;
    end else if (load) begin
      case (offset)
        OFFSET_120: advance_count <= 6'(ADVANCE_STEPS + 4);
        OFFSET_168: advance_count <= 6'(ADVANCE_STEPS + 6);
        default:    advance_count <= 6'(ADVANCE_STEPS);
      endcase
      fine <= offset;
      ready <= 1'b0;
    end else if (!ready) begin
      advance_count <= advance_count - 6'd1;
      fine <= OFFSET_NONE;
      ready <= (advance_count == 6'd1);
    end
  end

endmodule
