// Radix-4 IFFT butterfly with pass scaling and three twiddle multiplies, seven register stages.
module ifft_butterfly #(
  parameter int BFLY_WIDTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_radix2,        // two radix-2 butterflies (a, c) and (b, d)
  input  logic [1:0]  in_shift,
  input  logic [9:0]  in_exponent,      // twiddle exponent of output 1 at 4,096 points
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
  localparam int UW = 16 + HI;                  // product bits above the low part
  localparam int MW = UW / 2;                   // lower half of those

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

  // STAGE 1: PAIR SUMS, TWIDDLE INDEX
  logic               s1_valid;
  logic               s1_radix2;
  logic [1:0]         s1_shift;
  logic signed [17:0] s1_p_re [4];
  logic signed [17:0] s1_p_im [4];
  logic [9:0]         s1_index [6][3];          // copies per third of the cosine and sine words
  logic [1:0]         s1_quadrant [3];
  logic               s1_mirror [3];

  logic signed [17:0] round_all;
  logic signed [17:0] round_pair;
  logic [11:0]        exponent [3];

  assign round_all = (in_shift == 2'd0) ? 18'sd0 : 18'sd1 <<< (in_shift - 2'd1);
  assign round_pair = in_radix2 ? round_all : 18'sd0;
  assign exponent[0] = {2'b00, in_exponent};
  assign exponent[1] = {1'b0, in_exponent, 1'b0};
  assign exponent[2] = {2'b00, in_exponent} + {1'b0, in_exponent, 1'b0};

  always_ff @(posedge clk) begin
    s1_radix2 <= in_radix2;
    s1_shift <= in_shift;
    s1_p_re[0] <= 18'(re(in_a)) + 18'(re(in_c)) + round_all;
    s1_p_im[0] <= 18'(im(in_a)) + 18'(im(in_c)) + round_all;
    s1_p_re[1] <= 18'(re(in_a)) - 18'(re(in_c)) + round_all;
    s1_p_im[1] <= 18'(im(in_a)) - 18'(im(in_c)) + round_all;
    s1_p_re[2] <= 18'(re(in_b)) + 18'(re(in_d)) + round_pair;
    s1_p_im[2] <= 18'(im(in_b)) + 18'(im(in_d)) + round_pair;
    s1_p_re[3] <= 18'(re(in_b)) - 18'(re(in_d)) + round_pair;
    s1_p_im[3] <= 18'(im(in_b)) - 18'(im(in_d)) + round_pair;
    for (int q = 0; q < 3; q++) begin
      s1_quadrant[q] <= exponent[q][11:10];
      s1_mirror[q] <= exponent[q][9] && (exponent[q][8:0] != '0);
      for (int c = 0; c < 6; c++) begin
        s1_index[c][q] <= exponent[q][9] && (exponent[q][8:0] != '0) ? 10'd0 - exponent[q][9:0] : exponent[q][9:0];
      end
    end
  end

  // STAGE 2: RADIX-4 SUMS, TABLE LOOKUP
  logic               s2_valid;
  logic               s2_radix2;
  logic [1:0]         s2_shift [4];             // one copy per output pair
  logic signed [18:0] s2_u_re [4];
  logic signed [18:0] s2_u_im [4];
  logic [BFLY_WIDTH-2:0] s2_cos [3];
  logic [BFLY_WIDTH-2:0] s2_sin [3];
  logic [1:0]         s2_quadrant [3];
  logic               s2_mirror [3];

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
      .index0 (s1_index[c][0]),
      .index1 (s1_index[c][1]),
      .index2 (s1_index[c][2]),
      .cos0   (copy_cos[c][0]),
      .sin0   (copy_sin[c][0]),
      .cos1   (copy_cos[c][1]),
      .sin1   (copy_sin[c][1]),
      .cos2   (copy_cos[c][2]),
      .sin2   (copy_sin[c][2])
    );
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int i = 0; i < BFLY_WIDTH - 1; i++) begin
        table_cos[q][i] = copy_cos[i / PART][q][i];
        table_sin[q][i] = copy_sin[3 + i / PART][q][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_radix2 <= s1_radix2;
    for (int q = 0; q < 4; q++) begin
      s2_shift[q] <= s1_shift;
    end
    if (s1_radix2) begin
      for (int q = 0; q < 4; q++) begin
        s2_u_re[q] <= 19'(s1_p_re[q]);
        s2_u_im[q] <= 19'(s1_p_im[q]);
      end
    end else begin
      s2_u_re[0] <= 19'(s1_p_re[0]) + 19'(s1_p_re[2]);
      s2_u_im[0] <= 19'(s1_p_im[0]) + 19'(s1_p_im[2]);
      s2_u_re[1] <= 19'(s1_p_re[1]) - 19'(s1_p_im[3]);
      s2_u_im[1] <= 19'(s1_p_im[1]) + 19'(s1_p_re[3]);
      s2_u_re[2] <= 19'(s1_p_re[0]) - 19'(s1_p_re[2]);
      s2_u_im[2] <= 19'(s1_p_im[0]) - 19'(s1_p_im[2]);
      s2_u_re[3] <= 19'(s1_p_re[1]) + 19'(s1_p_im[3]);
      s2_u_im[3] <= 19'(s1_p_im[1]) - 19'(s1_p_re[3]);
    end
    for (int q = 0; q < 3; q++) begin
      s2_cos[q] <= table_cos[q];
      s2_sin[q] <= table_sin[q];
      s2_quadrant[q] <= s1_quadrant[q];
      s2_mirror[q] <= s1_mirror[q];
    end
  end

  // STAGE 3: SCALING, TWIDDLE ROTATION
  logic               s3_valid;
  logic               s3_saturated;
  logic [31:0]        s3_y0;
  logic signed [15:0] s3_factor [3][4];         // t operand of each product, see stage 4
  logic signed [TW-1:0] s3_w [3][4];            // twiddle factor of each product, see stage 4

  logic signed [TW-1:0] rotated_re [3];
  logic signed [TW-1:0] rotated_im [3];

  logic signed [18:0] scaled_re [4];
  logic signed [18:0] scaled_im [4];
  logic [3:0]         scaled_clip;
  logic signed [TW-1:0] octant_cos [3];
  logic signed [TW-1:0] octant_sin [3];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      scaled_re[q] = s2_u_re[q] >>> s2_shift[q];
      scaled_im[q] = s2_u_im[q] >>> s2_shift[q];
      scaled_clip[q] = clips16(32'(scaled_re[q])) || clips16(32'(scaled_im[q]));
    end
    for (int q = 0; q < 3; q++) begin
      octant_cos[q] = s2_mirror[q] ? TW'(s2_sin[q]) : TW'(s2_cos[q]);
      octant_sin[q] = s2_mirror[q] ? TW'(s2_cos[q]) : TW'(s2_sin[q]);
      if (s2_radix2) begin
        rotated_re[q] = UNIT;
        rotated_im[q] = '0;
      end else begin
        case (s2_quadrant[q])
          2'd0: begin rotated_re[q] = octant_cos[q];  rotated_im[q] = octant_sin[q];  end
          2'd1: begin rotated_re[q] = -octant_sin[q]; rotated_im[q] = octant_cos[q];  end
          2'd2: begin rotated_re[q] = -octant_cos[q]; rotated_im[q] = -octant_sin[q]; end
          default: begin rotated_re[q] = octant_sin[q]; rotated_im[q] = -octant_cos[q]; end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_y0 <= {clip16(32'(scaled_re[0])), clip16(32'(scaled_im[0]))};
    for (int q = 0; q < 3; q++) begin
      s3_factor[q][0] <= clip16(32'(scaled_re[q + 1]));
      s3_factor[q][1] <= clip16(32'(scaled_im[q + 1]));
      s3_factor[q][2] <= clip16(32'(scaled_re[q + 1]));
      s3_factor[q][3] <= clip16(32'(scaled_im[q + 1]));
    end
    s3_saturated <= s2_valid && (scaled_clip != '0);
    // One copy of w_re or w_im for each of the four products, to split the multiplier fan-out
    for (int q = 0; q < 3; q++) begin
      s3_w[q][0] <= rotated_re[q];
      s3_w[q][1] <= rotated_im[q];
      s3_w[q][2] <= rotated_im[q];
      s3_w[q][3] <= rotated_re[q];
    end
  end

  // STAGE 4: HALF PRODUCTS
  // Products 0 to 3 of output q are t_re w_re, t_im w_im, t_re w_im and t_im w_re.
  logic               s4_valid;
  logic               s4_saturated;
  logic [31:0]        s4_y0;
  logic signed [16+HI-1:0] s4_high [3][4];
  logic signed [16+LO:0]   s4_low [3][4];

  logic signed [15:0]   factor_t [3][4];
  logic signed [TW-1:0] factor_w [3][4];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < 4; k++) begin
        factor_t[q][k] = s3_factor[q][k];
        factor_w[q][k] = s3_w[q][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_saturated <= s3_saturated;
    s4_y0 <= s3_y0;
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < 4; k++) begin
        s4_high[q][k] <= factor_t[q][k] * $signed(factor_w[q][k][TW-1:LO]);
        s4_low[q][k] <= factor_t[q][k] * $signed({1'b0, factor_w[q][k][LO-1:0]});
      end
    end
  end

  // STAGE 5: FULL PRODUCTS
  // The product is high << LO + low. Its LO lowest bits are those of low, and the UW bits above
  // are added in two halves, the upper one for both carries, so no adder is wider than MW + 1.
  logic               s5_valid;
  logic               s5_saturated;
  logic [31:0]        s5_y0;
  logic signed [PW-1:0] s5_product [3][4];

  logic [UW-1:0]      low_above [3][4];         // low >>> LO, sign-extended
  logic [MW:0]        sum_middle [3][4];
  logic [UW-MW-1:0]   sum_upper [3][4];
  logic [UW-MW-1:0]   sum_upper_carry [3][4];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < 4; k++) begin
        low_above[q][k] = UW'(s4_low[q][k] >>> LO);
        sum_middle[q][k] = {1'b0, s4_high[q][k][MW-1:0]} + {1'b0, low_above[q][k][MW-1:0]};
        sum_upper[q][k] = s4_high[q][k][UW-1:MW] + low_above[q][k][UW-1:MW];
        sum_upper_carry[q][k] = s4_high[q][k][UW-1:MW] + low_above[q][k][UW-1:MW] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s5_saturated <= s4_saturated;
    s5_y0 <= s4_y0;
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < 4; k++) begin
        s5_product[q][k] <= {sum_middle[q][k][MW] ? sum_upper_carry[q][k] : sum_upper[q][k],
                             sum_middle[q][k][MW-1:0], s4_low[q][k][LO-1:0]};
      end
    end
  end

  // STAGE 6: COMPLEX SUMS
  logic               s6_valid;
  logic               s6_saturated;
  logic [31:0]        s6_y0;
  logic signed [KW-1:0] s6_sum_re [3];
  logic signed [KW-1:0] s6_sum_im [3];

  logic signed [SW-1:0] sum_re [3];
  logic signed [SW-1:0] sum_im [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      sum_re[q] = SW'(s5_product[q][0]) - SW'(s5_product[q][1]) + PRODUCT_ROUND;
      sum_im[q] = SW'(s5_product[q][2]) + SW'(s5_product[q][3]) + PRODUCT_ROUND;
    end
  end

  always_ff @(posedge clk) begin
    s6_saturated <= s5_saturated;
    s6_y0 <= s5_y0;
    for (int q = 0; q < 3; q++) begin
      s6_sum_re[q] <= sum_re[q][SW-1:BFLY_WIDTH-1];
      s6_sum_im[q] <= sum_im[q][SW-1:BFLY_WIDTH-1];
    end
  end

  // STAGE 7: OUTPUT SATURATION
  logic [2:0] product_clip;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      product_clip[q] = clips16(32'(s6_sum_re[q])) || clips16(32'(s6_sum_im[q]));
    end
  end

  always_ff @(posedge clk) begin
    out_y0 <= s6_y0;
    out_y1 <= {clip16(32'(s6_sum_re[0])), clip16(32'(s6_sum_im[0]))};
    out_y2 <= {clip16(32'(s6_sum_re[1])), clip16(32'(s6_sum_im[1]))};
    out_y3 <= {clip16(32'(s6_sum_re[2])), clip16(32'(s6_sum_im[2]))};
    out_saturated <= s6_valid && (s6_saturated || product_clip != '0);
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      out_valid <= s6_valid;
    end
  end

endmodule
