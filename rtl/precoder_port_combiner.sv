// Weights two layer codes onto one antenna port, four pipeline stages.
module precoder_port_combiner (
  input  logic        clk,
  input  logic [31:0] weight0,                  // w_p0 {I, Q}
  input  logic [31:0] weight1,                  // w_p1 {I, Q}
  input  logic [15:0] code0,                    // layer 0 {I, Q}
  input  logic [15:0] code1,                    // layer 1 {I, Q}
  input  logic        scaled_valid,             // stage 3 holds a bin
  output logic [31:0] sample,
  output logic        saturated                 // sample was clipped, with the sample
);

  // Each 16 x 8 product is taken as two 8 x 8 products on the weight bytes,
  // which are added in the next stage with the other products of the sum.

  // STAGE 1: OPERANDS
  // Weights as {high byte, low byte}, in the order w0 I, w0 Q, w1 I, w1 Q. The code copies are
  // held in one-dimensional arrays, because the RTL comparison and synthesis name the bits of a
  // two-dimensional register array differently.
  logic signed [7:0] weight_high [4];
  logic signed [8:0] weight_low [4];
  logic signed [7:0] code_i [8];                // copy c of layer l at 4 * l + c, one copy per product
  logic signed [7:0] code_q [8];

  always_ff @(posedge clk) begin
    weight_high[0] <= weight0[31:24];
    weight_high[1] <= weight0[15:8];
    weight_high[2] <= weight1[31:24];
    weight_high[3] <= weight1[15:8];
    weight_low[0] <= {1'b0, weight0[23:16]};
    weight_low[1] <= {1'b0, weight0[7:0]};
    weight_low[2] <= {1'b0, weight1[23:16]};
    weight_low[3] <= {1'b0, weight1[7:0]};
    for (int i = 0; i < 4; i++) begin
      code_i[i] <= code0[15:8];
      code_q[i] <= code0[7:0];
      code_i[4 + i] <= code1[15:8];
      code_q[4 + i] <= code1[7:0];
    end
  end

  // STAGE 2: BYTE PRODUCTS
  // Index l is the layer: ii = w_I x_I, qq = w_Q x_Q, iq = w_I x_Q, qi = w_Q x_I.
  logic signed [15:0] ii_high [2];
  logic signed [15:0] ii_low [2];
  logic signed [15:0] qq_high [2];
  logic signed [15:0] qq_low [2];
  logic signed [15:0] iq_high [2];
  logic signed [15:0] iq_low [2];
  logic signed [15:0] qi_high [2];
  logic signed [15:0] qi_low [2];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      ii_high[l] <= weight_high[2 * l] * code_i[4 * l];
      ii_low[l] <= 16'(weight_low[2 * l] * code_i[4 * l + 1]);
      qq_high[l] <= weight_high[2 * l + 1] * code_q[4 * l];
      qq_low[l] <= 16'(weight_low[2 * l + 1] * code_q[4 * l + 1]);
      iq_high[l] <= weight_high[2 * l] * code_q[4 * l + 2];
      iq_low[l] <= 16'(weight_low[2 * l] * code_q[4 * l + 3]);
      qi_high[l] <= weight_high[2 * l + 1] * code_i[4 * l + 2];
      qi_low[l] <= 16'(weight_low[2 * l + 1] * code_i[4 * l + 3]);
    end
  end

  // STAGE 3: SUMS WITH ROUNDING
  logic signed [17:0] high_i;
  logic signed [17:0] high_q;
  logic signed [17:0] low_i;
  logic signed [17:0] low_q;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic signed [17:0] scaled_i;                 // total >>> 8
  logic signed [17:0] scaled_q;

  assign high_i = 18'(ii_high[0]) - 18'(qq_high[0]) + 18'(ii_high[1]) - 18'(qq_high[1]);
  assign low_i = 18'(ii_low[0]) - 18'(qq_low[0]) + 18'(ii_low[1]) - 18'(qq_low[1]);
  assign high_q = 18'(iq_high[0]) + 18'(qi_high[0]) + 18'(iq_high[1]) + 18'(qi_high[1]);
  assign low_q = 18'(iq_low[0]) + 18'(qi_low[0]) + 18'(iq_low[1]) + 18'(qi_low[1]);
  assign total_i = (26'(high_i) <<< 8) + 26'(low_i) + 26'sd128;
  assign total_q = (26'(high_q) <<< 8) + 26'(low_q) + 26'sd128;

  always_ff @(posedge clk) begin
    scaled_i <= total_i[25:8];
    scaled_q <= total_q[25:8];
  end

  // STAGE 4: SCALE AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic clips(input logic signed [17:0] value);
    return (value > 18'sd32767) || (value < -18'sd32768);
  endfunction

  always_ff @(posedge clk) begin
    sample <= {saturate(scaled_i), saturate(scaled_q)};
    saturated <= scaled_valid && (clips(scaled_i) || clips(scaled_q));
  end

endmodule
