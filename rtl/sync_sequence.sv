// PSS or SSS BPSK sign bits, built once per symbol and read 16 subcarriers at a time.
module sync_sequence (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,                    // build a new sequence
  input  logic        sss,                      // 1 for SSS, 0 for PSS
  input  logic [9:0]  cell_id,
  input  logic [3:0]  align,                    // leading zeros before d(0)
  output logic        ready,

  input  logic        shift,                    // move the window by 16 bits
  output logic [15:0] window                    // sign bits, 1 for -1
);

  localparam int SEQ_LENGTH = 127;
  localparam int REG_LENGTH = SEQ_LENGTH + 15;
  localparam int SLICES = (REG_LENGTH + 15) / 16;

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE,
    OFFSETS,
    ADVANCE,
    FILL
  } state_t;

  state_t                 state;
  logic                   is_sss;
  logic [9:0]             dividend;
  logic [1:0]             remainder;            // N_ID2 when done
  logic [8:0]             quotient;             // N_ID1 when done
  logic [3:0]             bit_count;
  logic [6:0]             advance0;
  logic [6:0]             advance1;
  logic [6:0]             lfsr0;                // x(t) in bit 0
  logic [6:0]             lfsr1;
  logic [7:0]             fill_count;
  logic [3:0]             zeros;
  logic [6:0]             data_left;
  logic [REG_LENGTH-1:0]  sequence_bits;
  logic [2:0]             remainder_shifted;
  logic [1:0]             id1_group;
  logic [6:0]             id1_mod;
  logic [6:0]             lfsr0_step1;
  logic [6:0]             lfsr1_step1;
  logic [6:0]             lfsr0_step8;
  logic [6:0]             lfsr1_step8;
  logic                   sign_bit;
  logic                   fill_bit;
  logic [SLICES-1:0]      fill_moving;          // FILL with bits left, one copy per 16 bits
  logic [SLICES-1:0]      idle_copy;            // IDLE, one copy per 16 bits

  assign ready = (state == IDLE);
  assign window = sequence_bits[15:0];

  // DIVISION BY THREE
  assign remainder_shifted = {remainder, dividend[9]};

  // N_ID1 / 112 AND N_ID1 MOD 112
  always_comb begin
    if (quotient >= 9'd336) begin
      id1_group = 2'd3;
      id1_mod = 7'(quotient - 9'd336);
    end else if (quotient >= 9'd224) begin
      id1_group = 2'd2;
      id1_mod = 7'(quotient - 9'd224);
    end else if (quotient >= 9'd112) begin
      id1_group = 2'd1;
      id1_mod = 7'(quotient - 9'd112);
    end else begin
      id1_group = 2'd0;
      id1_mod = quotient[6:0];
    end
  end

  // M-SEQUENCE STEPS
  // x0 and the PSS sequence: x(i + 7) = x(i + 4) ^ x(i). x1: x(i + 7) = x(i + 1) ^ x(i).
  function automatic logic [6:0] step0(input logic [6:0] s, input int count);
    logic [6:0] r;
    r = s;
    for (int i = 0; i < count; i++) begin
      r = {r[4] ^ r[0], r[6:1]};
    end
    return r;
  endfunction

  function automatic logic [6:0] step1(input logic [6:0] s, input int count);
    logic [6:0] r;
    r = s;
    for (int i = 0; i < count; i++) begin
      r = {r[1] ^ r[0], r[6:1]};
    end
    return r;
  endfunction

  assign lfsr0_step1 = step0(lfsr0, 1);
  assign lfsr1_step1 = step1(lfsr1, 1);
  assign lfsr0_step8 = step0(lfsr0, 8);
  assign lfsr1_step8 = step1(lfsr1, 8);

  assign sign_bit = lfsr0[0] ^ (is_sss & lfsr1[0]);
  assign fill_bit = (zeros == 4'd0) && (data_left != '0) && sign_bit;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (bit_count == 4'd9) begin
            state <= OFFSETS;
          end
        end
        OFFSETS: begin
          state <= ADVANCE;
        end
        ADVANCE: begin
          if (advance0 == '0 && advance1 == '0) begin
            state <= FILL;
          end
        end
        FILL: begin
          if (fill_count == 8'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Registered copies of the two states that move the sequence, so that the state register does
  // not drive the whole shift register.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_moving <= '0;
      idle_copy <= '1;
    end else begin
      fill_moving <= {SLICES{(state == ADVANCE && advance0 == '0 && advance1 == '0)
                             || (state == FILL && fill_count > 8'd1)}};
      idle_copy <= {SLICES{(state == IDLE && !start) || (state == FILL && fill_count == 8'd0)
                           || state > FILL}};
    end
  end

  // Shifted in from the top in FILL, so the bit entered at shift t ends at position t.
  always_ff @(posedge clk) begin
    for (int i = 0; i < REG_LENGTH; i++) begin
      if (fill_moving[i / 16]) begin
        sequence_bits[i] <= (i == REG_LENGTH - 1) ? fill_bit : sequence_bits[(i + 1) % REG_LENGTH];
      end else if (idle_copy[i / 16] && !start && shift) begin
        sequence_bits[i] <= (i < REG_LENGTH - 16) ? sequence_bits[(i + 16) % REG_LENGTH] : 1'b0;
      end
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          is_sss <= sss;
          dividend <= cell_id;
          remainder <= '0;
          quotient <= '0;
          bit_count <= '0;
          zeros <= align;
        end
      end

      // Restoring division, one quotient bit per cycle.
      DIVIDE: begin
        dividend <= {dividend[8:0], 1'b0};
        bit_count <= bit_count + 4'd1;
        if (remainder_shifted >= 3'd3) begin
          remainder <= 2'(remainder_shifted - 3'd3);
          quotient <= {quotient[7:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[1:0];
          quotient <= {quotient[7:0], 1'b0};
        end
      end

      // Start offsets: PSS 43 N_ID2, SSS m0 = 15 (N_ID1 / 112) + 5 N_ID2 and m1 = N_ID1 mod 112.
      OFFSETS: begin
        if (is_sss) begin
          lfsr0 <= 7'b0000001;
          lfsr1 <= 7'b0000001;
          advance0 <= 7'(15 * id1_group + 5 * remainder);
          advance1 <= id1_mod;
        end else begin
          lfsr0 <= 7'b1110110;
          lfsr1 <= 7'b0000000;
          advance0 <= 7'(43 * remainder);
          advance1 <= '0;
        end
        fill_count <= 8'(REG_LENGTH);
        data_left <= 7'(SEQ_LENGTH);
      end

      ADVANCE: begin
        if (advance0 >= 7'd8) begin
          lfsr0 <= lfsr0_step8;
          advance0 <= advance0 - 7'd8;
        end else if (advance0 != '0) begin
          lfsr0 <= lfsr0_step1;
          advance0 <= advance0 - 7'd1;
        end
        if (advance1 >= 7'd8) begin
          lfsr1 <= lfsr1_step8;
          advance1 <= advance1 - 7'd8;
        end else if (advance1 != '0) begin
          lfsr1 <= lfsr1_step1;
          advance1 <= advance1 - 7'd1;
        end
      end

      FILL: begin
        if (fill_count != 8'd0) begin
          fill_count <= fill_count - 8'd1;
          if (zeros != 4'd0) begin
            zeros <= zeros - 4'd1;
          end else if (data_left != '0) begin
            data_left <= data_left - 7'd1;
            lfsr0 <= lfsr0_step1;
            lfsr1 <= lfsr1_step1;
          end
        end
      end

      default: begin
      end
    endcase
  end

endmodule
