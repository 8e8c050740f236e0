// Folds one complex weight with the symbol phase, five pipeline stages.
module precoder_phase_multiplier (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_weight,
  input  logic [31:0] phase,
  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [31:0] out_weight,
  output logic        out_saturated             // out_weight was clipped, with out_valid
);

  // Every 16 x 16 product is taken as four 8 x 8 products on the operand bytes,
  // summed by byte weight in stage 3 and in full in stage 4.
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic [3:0]  tag1;
  logic [3:0]  tag2;
  logic [3:0]  tag3;
  logic [3:0]  tag4;

  // STAGE 1: OPERANDS
  // Byte h of a value is signed for h = 1 and unsigned for h = 0. Each byte is held in four
  // copies, one for each product that reads it. The arrays are one-dimensional, because the RTL
  // comparison and synthesis name the bits of a two-dimensional register array differently.
  logic signed [8:0] weight_i [8];              // copy c of byte h at 4 * h + c
  logic signed [8:0] weight_q [8];
  logic signed [8:0] phase_i [8];
  logic signed [8:0] phase_q [8];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      weight_i[4 + c] <= {in_weight[31], in_weight[31:24]};
      weight_i[c] <= {1'b0, in_weight[23:16]};
      weight_q[4 + c] <= {in_weight[15], in_weight[15:8]};
      weight_q[c] <= {1'b0, in_weight[7:0]};
      phase_i[4 + c] <= {phase[31], phase[31:24]};
      phase_i[c] <= {1'b0, phase[23:16]};
      phase_q[4 + c] <= {phase[15], phase[15:8]};
      phase_q[c] <= {1'b0, phase[7:0]};
    end
    tag1 <= in_tag;
  end

  // STAGE 2: BYTE PRODUCTS
  logic signed [16:0] ii [4];                   // weight byte a, phase byte b at 2 * a + b
  logic signed [16:0] qq [4];
  logic signed [16:0] iq [4];
  logic signed [16:0] qi [4];

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int b = 0; b < 2; b++) begin
        ii[2 * a + b] <= 17'(weight_i[4 * a + b] * phase_i[4 * b + a]);
        qq[2 * a + b] <= 17'(weight_q[4 * a + b] * phase_q[4 * b + a]);
        iq[2 * a + b] <= 17'(weight_i[4 * a + 2 + b] * phase_q[4 * b + 2 + a]);
        qi[2 * a + b] <= 17'(weight_q[4 * a + 2 + b] * phase_i[4 * b + 2 + a]);
      end
    end
    tag2 <= tag1;
  end

  // STAGE 3: SUMS BY BYTE WEIGHT
  logic signed [18:0] i_by_byte [3];            // weight 2^0, 2^8, 2^16
  logic signed [18:0] q_by_byte [3];

  always_ff @(posedge clk) begin
    i_by_byte[0] <= 19'(ii[0]) - 19'(qq[0]);
    i_by_byte[1] <= 19'(ii[2]) + 19'(ii[1]) - 19'(qq[2]) - 19'(qq[1]);
    i_by_byte[2] <= 19'(ii[3]) - 19'(qq[3]);
    q_by_byte[0] <= 19'(iq[0]) + 19'(qi[0]);
    q_by_byte[1] <= 19'(iq[2]) + 19'(iq[1]) + 19'(qi[2]) + 19'(qi[1]);
    q_by_byte[2] <= 19'(iq[3]) + 19'(qi[3]);
    tag3 <= tag2;
  end

  // STAGE 4: FULL SUMS WITH ROUNDING
  logic signed [34:0] i_sum;
  logic signed [34:0] q_sum;
  logic signed [19:0] i_scaled;                 // sum >>> 15
  logic signed [19:0] q_scaled;

  assign i_sum = (35'(i_by_byte[2]) <<< 16) + (35'(i_by_byte[1]) <<< 8) + 35'(i_by_byte[0]) + 35'sd16384;
  assign q_sum = (35'(q_by_byte[2]) <<< 16) + (35'(q_by_byte[1]) <<< 8) + 35'(q_by_byte[0]) + 35'sd16384;

  always_ff @(posedge clk) begin
    i_scaled <= i_sum[34:15];
    q_scaled <= q_sum[34:15];
    tag4 <= tag3;
  end

  // STAGE 5: SCALE AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic clips(input logic signed [19:0] value);
    return (value > 20'sd32767) || (value < -20'sd32768);
  endfunction

  always_ff @(posedge clk) begin
    out_weight <= {saturate(i_scaled), saturate(q_scaled)};
    out_tag <= tag4;
    out_saturated <= valid4 && (clips(i_scaled) || clips(q_scaled));
  end

  // VALID CHAIN
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      out_valid <= valid4;
    end
  end

endmodule
