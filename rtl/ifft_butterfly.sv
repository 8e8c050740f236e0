// Radix-4 IFFT butterfly with pass scaling and three twiddle multiplies, three register stages.
module ifft_butterfly #(
  parameter int BFLY_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_radix2,        // two radix-2 butterflies (a, c) and (b, d)
  input  logic [1:0]  in_shift,
  input  logic [9:0]  in_exponent,      // twiddle exponent of output 1 at 4,096 points, a cycle ahead
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [31:0] in_d,
  output logic        out_valid,
  output logic [31:0] out_y0,
  output logic [31:0] out_y1,
  output logic [31:0] out_y2,
  output logic [31:0] out_y3,
  output logic        out_saturated
);

  // Twiddle operands carry one extra bit so that a radix-2 pass can multiply by
  // exactly 2^(BFLY_WIDTH-1), which returns t unchanged after the rounding shift.
  localparam int TW = BFLY_WIDTH + 1;           // twiddle operand
  localparam int LO = (TW + 1) / 2;             // low twiddle part, unsigned
  localparam int HI = TW - LO;                  // high twiddle part, signed
  localparam int PW = 16 + TW;                  // full product
  localparam int SW = PW + 1;                   // sum of two products
  localparam int KW = SW - (BFLY_WIDTH - 1);    // sum after the rounding shift
  localparam int HW = 16 + HI + 1;              // sum of two high part products
  localparam int LW = 16 + LO + 2;              // sum of two low part products and the rounding

  localparam logic signed [SW-1:0] PRODUCT_ROUND = SW'(1) <<< (BFLY_WIDTH - 2);
  localparam logic signed [TW-1:0] UNIT = TW'(1) <<< (BFLY_WIDTH - 1);

  function automatic logic signed [15:0] re(input logic [31:0] value);
    return value[31:16];
  endfunction

  function automatic logic signed [15:0] im(input logic [31:0] value);
    return value[15:0];
  endfunction

  function automatic logic clips16(input logic signed [31:0] value);
    return (value > 32'sd32767) || (value < -32'sd32768);
  endfunction

  function automatic logic signed [15:0] clip16(input logic signed [31:0] value);
    if (value > 32'sd32767) return 16'sh7fff;
    if (value < -32'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  // TWIDDLE INDEX
  // Registered beside the engine's operand stage, so that the table lookup runs in parallel
  // with the sums of stage 1. Register arrays here have one unpacked dimension, because the RTL
  // comparison and synthesis name the bits of a two-dimensional one differently.
  logic [9:0]  s0_index [18];                   // output q of copy c at 3 * c + q
  logic [1:0]  s0_quadrant [3];
  logic        s0_mirror [3];

  logic [11:0] exponent [3];

  assign exponent[0] = {2'b00, in_exponent};
  assign exponent[1] = {1'b0, in_exponent, 1'b0};
  assign exponent[2] = {2'b00, in_exponent} + {1'b0, in_exponent, 1'b0};

  always_ff @(posedge clk) begin
    for (int q = 0; q < 3; q++) begin
      s0_quadrant[q] <= exponent[q][11:10];
      s0_mirror[q] <= exponent[q][9] && (exponent[q][8:0] != '0);
      for (int c = 0; c < 6; c++) begin
        s0_index[3 * c + q] <= exponent[q][9] && (exponent[q][8:0] != '0) ? 10'd0 - exponent[q][9:0] : exponent[q][9:0];
      end
    end
  end

  // STAGE 1: RADIX-4 SUMS, SCALING, TWIDDLE LOOKUP
  logic               s1_valid;
  logic               s1_saturated;
  logic [31:0]        s1_y0;
  logic signed [15:0] s1_factor [12];           // t operand of product k of output q at 4 * q + k
  logic signed [TW-1:0] s1_w [12];              // twiddle factor of product k of output q at 4 * q + k

  logic signed [17:0] round_all;
  logic signed [18:0] sum_re [4];
  logic signed [18:0] sum_im [4];
  logic signed [18:0] scaled_re [4];
  logic signed [18:0] scaled_im [4];
  logic [3:0]         scaled_clip;

  assign round_all = (in_shift == 2'd0) ? 18'sd0 : 18'sd1 <<< (in_shift - 2'd1);

  // Each output is one sum of its inputs, so that it gets a single carry network.
  always_comb begin
    if (in_radix2) begin
      sum_re[0] = 19'(re(in_a)) + 19'(re(in_c)) + 19'(round_all);
      sum_im[0] = 19'(im(in_a)) + 19'(im(in_c)) + 19'(round_all);
      sum_re[1] = 19'(re(in_a)) - 19'(re(in_c)) + 19'(round_all);
      sum_im[1] = 19'(im(in_a)) - 19'(im(in_c)) + 19'(round_all);
      sum_re[2] = 19'(re(in_b)) + 19'(re(in_d)) + 19'(round_all);
      sum_im[2] = 19'(im(in_b)) + 19'(im(in_d)) + 19'(round_all);
      sum_re[3] = 19'(re(in_b)) - 19'(re(in_d)) + 19'(round_all);
      sum_im[3] = 19'(im(in_b)) - 19'(im(in_d)) + 19'(round_all);
    end else begin
      sum_re[0] = 19'(re(in_a)) + 19'(re(in_c)) + 19'(re(in_b)) + 19'(re(in_d)) + 19'(round_all);
      sum_im[0] = 19'(im(in_a)) + 19'(im(in_c)) + 19'(im(in_b)) + 19'(im(in_d)) + 19'(round_all);
      sum_re[1] = 19'(re(in_a)) - 19'(re(in_c)) - 19'(im(in_b)) + 19'(im(in_d)) + 19'(round_all);
      sum_im[1] = 19'(im(in_a)) - 19'(im(in_c)) + 19'(re(in_b)) - 19'(re(in_d)) + 19'(round_all);
      sum_re[2] = 19'(re(in_a)) + 19'(re(in_c)) - 19'(re(in_b)) - 19'(re(in_d)) + 19'(round_all);
      sum_im[2] = 19'(im(in_a)) + 19'(im(in_c)) - 19'(im(in_b)) - 19'(im(in_d)) + 19'(round_all);
      sum_re[3] = 19'(re(in_a)) - 19'(re(in_c)) + 19'(im(in_b)) - 19'(im(in_d)) + 19'(round_all);
      sum_im[3] = 19'(im(in_a)) - 19'(im(in_c)) - 19'(re(in_b)) + 19'(re(in_d)) + 19'(round_all);
    end
    for (int q = 0; q < 4; q++) begin
      scaled_re[q] = sum_re[q] >>> in_shift;
      scaled_im[q] = sum_im[q] >>> in_shift;
      scaled_clip[q] = clips16(32'(scaled_re[q])) || clips16(32'(scaled_im[q]));
    end
  end

  logic [BFLY_WIDTH-2:0] table_cos [3];
  logic [BFLY_WIDTH-2:0] table_sin [3];

  // Each third of the cosine and sine words is looked up from its own copy of the index, to
  // split the index fan-out. Table outputs that a copy does not serve are dropped.
  localparam int PART = (BFLY_WIDTH + 1) / 3;   // bits of a table word per copy

  logic [BFLY_WIDTH-2:0] copy_cos [6][3];
  logic [BFLY_WIDTH-2:0] copy_sin [6][3];

  for (genvar c = 0; c < 6; c++) begin : gen_table
    twiddle_rom #(
      .BFLY_WIDTH(BFLY_WIDTH)
    ) u_twiddle_rom (
      .index0 (s0_index[3 * c]),
      .index1 (s0_index[3 * c + 1]),
      .index2 (s0_index[3 * c + 2]),
      .cos0   (copy_cos[c][0]),
      .sin0   (copy_sin[c][0]),
      .cos1   (copy_cos[c][1]),
      .sin1   (copy_sin[c][1]),
      .cos2   (copy_cos[c][2]),
      .sin2   (copy_sin[c][2])
    );
  end

  logic signed [TW-1:0] octant_cos [3];
  logic signed [TW-1:0] octant_sin [3];
  logic signed [TW-1:0] rotated_re [3];
  logic signed [TW-1:0] rotated_im [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int i = 0; i < BFLY_WIDTH - 1; i++) begin
        table_cos[q][i] = copy_cos[i / PART][q][i];
        table_sin[q][i] = copy_sin[3 + i / PART][q][i];
      end
      octant_cos[q] = s0_mirror[q] ? TW'(table_sin[q]) : TW'(table_cos[q]);
      octant_sin[q] = s0_mirror[q] ? TW'(table_cos[q]) : TW'(table_sin[q]);
      if (in_radix2) begin
        rotated_re[q] = UNIT;
        rotated_im[q] = '0;
      end else begin
        case (s0_quadrant[q])
          2'd0: begin rotated_re[q] = octant_cos[q];  rotated_im[q] = octant_sin[q];  end
          2'd1: begin rotated_re[q] = -octant_sin[q]; rotated_im[q] = octant_cos[q];  end
          2'd2: begin rotated_re[q] = -octant_cos[q]; rotated_im[q] = -octant_sin[q]; end
          default: begin rotated_re[q] = octant_sin[q]; rotated_im[q] = -octant_cos[q]; end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_y0 <= {clip16(32'(scaled_re[0])), clip16(32'(scaled_im[0]))};
    s1_saturated <= in_valid && (scaled_clip != '0);
    // One copy of t_re or t_im, and of w_re or w_im, for each of the four products
    for (int q = 0; q < 3; q++) begin
      s1_factor[4 * q] <= clip16(32'(scaled_re[q + 1]));
      s1_factor[4 * q + 1] <= clip16(32'(scaled_im[q + 1]));
      s1_factor[4 * q + 2] <= clip16(32'(scaled_re[q + 1]));
      s1_factor[4 * q + 3] <= clip16(32'(scaled_im[q + 1]));
      s1_w[4 * q] <= rotated_re[q];
      s1_w[4 * q + 1] <= rotated_im[q];
      s1_w[4 * q + 2] <= rotated_im[q];
      s1_w[4 * q + 3] <= rotated_re[q];
    end
  end

  // STAGE 2: PARTIAL PRODUCT SUMS
  // Products 0 to 3 of output q are t_re w_re, t_im w_im, t_re w_im and t_im w_re. Each complex
  // sum is taken in two parts, over the signed high and the unsigned low bits of w, and the
  // rounding constant goes into the low part. Stage 3 adds the parts.
  logic               s2_valid;
  logic               s2_saturated;
  logic [31:0]        s2_y0;
  logic signed [HW-1:0] s2_high_re [3];
  logic signed [HW-1:0] s2_high_im [3];
  logic signed [LW-1:0] s2_low_re [3];
  logic signed [LW-1:0] s2_low_im [3];

  logic signed [HI-1:0] w_high [3][4];
  logic signed [LO:0]   w_low [3][4];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < 4; k++) begin
        w_high[q][k] = s1_w[4 * q + k][TW-1:LO];
        w_low[q][k] = {1'b0, s1_w[4 * q + k][LO-1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_saturated <= s1_saturated;
    s2_y0 <= s1_y0;
    for (int q = 0; q < 3; q++) begin
      s2_high_re[q] <= HW'(s1_factor[4 * q] * w_high[q][0]) - HW'(s1_factor[4 * q + 1] * w_high[q][1]);
      s2_high_im[q] <= HW'(s1_factor[4 * q + 2] * w_high[q][2]) + HW'(s1_factor[4 * q + 3] * w_high[q][3]);
      s2_low_re[q] <= LW'(s1_factor[4 * q] * w_low[q][0]) - LW'(s1_factor[4 * q + 1] * w_low[q][1])
                      + LW'(PRODUCT_ROUND);
      s2_low_im[q] <= LW'(s1_factor[4 * q + 2] * w_low[q][2]) + LW'(s1_factor[4 * q + 3] * w_low[q][3])
                      + LW'(PRODUCT_ROUND);
    end
  end

  // STAGE 3: PRODUCT SUMS, OUTPUT SATURATION
  logic signed [SW-1:0] product_re [3];
  logic signed [SW-1:0] product_im [3];
  logic signed [KW-1:0] rounded_re [3];
  logic signed [KW-1:0] rounded_im [3];
  logic [2:0]           product_clip;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      product_re[q] = (SW'(s2_high_re[q]) <<< LO) + SW'(s2_low_re[q]);
      product_im[q] = (SW'(s2_high_im[q]) <<< LO) + SW'(s2_low_im[q]);
      rounded_re[q] = product_re[q][SW-1:BFLY_WIDTH-1];
      rounded_im[q] = product_im[q][SW-1:BFLY_WIDTH-1];
      product_clip[q] = clips16(32'(rounded_re[q])) || clips16(32'(rounded_im[q]));
    end
  end

  always_ff @(posedge clk) begin
    out_y0 <= s2_y0;
    out_y1 <= {clip16(32'(rounded_re[0])), clip16(32'(rounded_im[0]))};
    out_y2 <= {clip16(32'(rounded_re[1])), clip16(32'(rounded_im[1]))};
    out_y3 <= {clip16(32'(rounded_re[2])), clip16(32'(rounded_im[2]))};
    out_saturated <= s2_valid && (s2_saturated || product_clip != '0);
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      out_valid <= s2_valid;
    end
  end

endmodule
