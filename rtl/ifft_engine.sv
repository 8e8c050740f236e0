// In-place IFFT of both antenna ports in the sample buffers, in blocks of eight butterflies.
module ifft_engine
  import ofdm_pkg::*;
  import buffer_layout_pkg::*;
#(
  parameter int BFLY_WIDTH = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  carrier_cfg_t           cfg,

  // BUFFER SIDES
  input  logic [1:0][1:0]        side_state,      // per side, see sample_buffers
  input  logic                   last_fill_side,
  output logic                   ifft_done,       // pulse, side ifft_done_side transformed
  output logic                   ifft_done_side,

  // BUFFER BANKS, [port][bank]
  output logic                   ifft_side,
  output logic [1:0][1:0]        ifft_ce,
  output logic [1:0][1:0]        ifft_we,
  output logic [1:0][1:0][7:0]   ifft_addr,
  output logic [1:0][1:0][255:0] ifft_wdata,
  input  logic [1:0][1:0][255:0] ifft_rdata,

  // STATUS
  output logic                   saturated,       // pulse
  output logic [15:0]            transform_cycles,
  output logic                   transform_cycles_valid
);

  localparam logic [1:0] SIDE_FILLED = 2'd1;

  // PASS PLAN
  // The radix-2 pass takes its two lowest key bits as the block axis, so that its blocks are
  // four consecutive words on the same offsets as the reads of a radix-4 block. The forms are
  // linear, so the axis bits of word c add fixed terms to the key's bank, address and exponent.
  typedef struct packed {
    logic             radix2;
    logic [3:0]       axis_bank;
    logic [3:0][7:0]  axis_address;
    logic [3:0][9:0]  axis_exponent;
    logic             spread_on;
    logic [3:0]       spread_bit;
    logic [11:0]      block_mask;
    logic [11:0]      bank_mask;
    logic             bank_flip;
    logic [7:0][11:0] address_mask;
    logic [7:0]       address_flip;
    logic [11:0]      exponent_mask;            // position bits below the digit
    logic [3:0]       exponent_shift;
    logic [9:0]       side_exponent;
  } plan_t;

  function automatic plan_t pass_plan(input logic [1:0] size, input logic [2:0] pass);
    pass_t       form;
    layout_t     stage;
    plan_t       result;
    logic [11:0] rest;
    logic [3:0]  axis_high;
    logic [3:0]  axis_low;
    logic [11:0] offset;
    form = pass_form(size, pass);
    stage = layout(size, pass);
    result = '0;
    axis_high = '0;
    axis_low = '0;
    result.radix2 = form.radix2;
    result.bank_mask = stage.bank_mask;
    result.bank_flip = stage.bank_flip;
    result.address_mask = stage.address_mask;
    result.address_flip = stage.address_flip;
    if (form.radix2) begin
      rest = form.key_mask;
      for (int j = 11; j >= 0; j--) begin
        if (rest[j]) begin
          axis_low = 4'(j);
        end
      end
      rest[axis_low] = 1'b0;
      for (int j = 11; j >= 0; j--) begin
        if (rest[j]) begin
          axis_high = 4'(j);
        end
      end
      rest[axis_high] = 1'b0;
      result.block_mask = rest;
    end else begin
      axis_high = form.axis_high;
      axis_low = form.axis_low;
      result.spread_on = form.spread_on;
      result.spread_bit = form.spread_bit;
      result.block_mask = form.block_mask;
      result.exponent_mask = (12'd1 << form.digit_low) - 12'd1;
      result.exponent_shift = 4'd10 - form.digit_low;
      result.side_exponent = 10'(((12'd1 << form.side_bit) & result.exponent_mask) << result.exponent_shift);
    end
    for (int c = 0; c < 4; c++) begin
      offset = (12'(c >> 1) << axis_high) | (12'(c & 1) << axis_low);
      result.axis_bank[c] = ^(offset & stage.bank_mask);
      for (int j = 0; j < 8; j++) begin
        result.axis_address[c][j] = ^(offset & stage.address_mask[j]);
      end
      result.axis_exponent[c] = 10'((offset & result.exponent_mask) << result.exponent_shift);
    end
    return result;
  endfunction

  // BLOCK RECORDS
  // Four words of a block. Before the role sort slot k is the word with axis value k and the
  // sort is decided in slot_pick; after it a radix-4 block has c0 and c1 (bank 0) in slots 0
  // and 1, c2 and c3 (bank 1) in 2 and 3.
  typedef struct packed {
    logic             valid;
    logic             last;
    logic             port;
    logic             radix2;
    logic [1:0]       shift;
    logic             spread;
    logic [1:0]       number;                   // checks only
    logic [3:0][1:0]  axis;
    logic [3:0][3:0]  slot_pick;                // [slot][axis value]
    logic [3:0]       bank;
    logic [3:0][7:0]  address;
    logic [3:0][9:0]  exponent;
    logic [9:0]       side_exponent;
  } block_t;

  typedef struct packed {
    logic             valid;
    logic             port;
    logic [7:0]       address;
    logic [1:0]       number;                   // checks only
  } request_t;

  // SEQUENCE
  // The phase counts the eight cycles of a block, 0 at its first issue. Records advance at
  // phase 7, and twice more while the pipeline primes after the start. The requests and
  // selects made a cycle ahead decode next_phase, which is kept as a register of its own, and
  // the choice of record of each decode is registered a cycle before that.
  logic        running;
  logic        priming;
  logic [2:0]  phase;
  logic [2:0]  next_phase;
  logic [2:0]  phase_ahead;                     // next_phase of the next cycle
  logic        read_upcoming;
  logic        write_previous;
  logic        issue_upcoming;
  logic        exponent_upcoming;
  logic        advance;
  logic [1:0]  fft_size;
  logic [11:0] pass_shift;
  logic [15:0] cycle_count;
  logic [2:0]  last_pass;
  logic        start;
  logic        start_side;
  logic        final_write;

  assign last_pass = last_stage(fft_size) - 3'd1;
  assign start_side = (side_state[!last_fill_side] == SIDE_FILLED) ? !last_fill_side : last_fill_side;
  assign start = !running && !ifft_done && (side_state[start_side] == SIDE_FILLED);
  assign advance = running && ((phase == 3'd7) || (priming && (phase == 3'd2 || phase == 3'd3)));

  always_comb begin
    if (start) begin
      phase_ahead = 3'd2;
    end else if (running) begin
      phase_ahead = next_phase + 3'd1;
    end else begin
      phase_ahead = next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_phase <= 3'd1;
      read_upcoming <= 1'b0;
      write_previous <= 1'b0;
      issue_upcoming <= 1'b0;
      exponent_upcoming <= 1'b0;
    end else begin
      next_phase <= phase_ahead;
      read_upcoming <= (phase_ahead == 3'd5) || (phase_ahead == 3'd7);
      write_previous <= (phase_ahead == 3'd2);
      issue_upcoming <= (phase_ahead == 3'd0);
      exponent_upcoming <= (phase_ahead == 3'd7) || (phase_ahead == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      priming <= 1'b0;
      phase <= '0;
      ifft_side <= 1'b0;
      fft_size <= 2'd3;
      pass_shift <= '0;
      cycle_count <= '0;
    end else if (start) begin
      running <= 1'b1;
      priming <= 1'b1;
      phase <= 3'd1;
      ifft_side <= start_side;
      fft_size <= cfg.fft_size;
      pass_shift <= cfg.pass_shift;
      cycle_count <= '0;
    end else if (running) begin
      phase <= phase + 3'd1;
      cycle_count <= cycle_count + 16'd1;
      if (phase == 3'd7) begin
        priming <= 1'b0;
      end
      if (final_write) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_done <= 1'b0;
    end else begin
      ifft_done <= final_write;
    end
  end

  assign transform_cycles_valid = ifft_done;

  always_ff @(posedge clk) begin
    if (final_write) begin
      ifft_done_side <= ifft_side;
      transform_cycles <= cycle_count;
    end
  end

  // BLOCK KEYS
  // Pass by pass, port 0 then port 1, blocks in ascending order of their block bits.
  logic        key_valid;
  logic        key_port;
  logic [2:0]  key_pass;
  logic [11:0] key;
  logic [1:0]  key_number;
  logic        key_last;
  plan_t       plan;                            // of key_pass, a cycle behind it

  always_ff @(posedge clk) begin
    plan <= pass_plan(fft_size, key_pass);
  end

  assign key_last = (key == plan.block_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid <= 1'b0;
      key_port <= 1'b0;
      key_pass <= '0;
      key <= '0;
      key_number <= '0;
    end else if (start) begin
      key_valid <= 1'b1;
      key_port <= 1'b0;
      key_pass <= '0;
      key <= '0;
      key_number <= '0;
    end else if (advance && key_valid) begin
      key_number <= key_number + 2'd1;
      if (key_last) begin
        key <= '0;
        key_port <= !key_port;
        if (key_port) begin
          key_pass <= key_pass + 3'd1;
          if (key_pass == last_pass) begin
            key_valid <= 1'b0;
          end
        end
      end else begin
        key <= ((key | ~plan.block_mask) + 12'd1) & plan.block_mask;
      end
    end
  end

  // WORDS OF A BLOCK
  block_t words;

  always_comb begin
    logic       key_bank;
    logic [7:0] key_address;
    logic [9:0] key_exponent;
    logic       zeros;
    logic       ones;
    logic [1:0] slot;
    words = '0;
    words.valid = key_valid;
    words.last = key_valid && key_port && (key_pass == last_pass) && key_last;
    words.port = key_port;
    words.radix2 = plan.radix2;
    words.shift = 2'(pass_shift >> (2 * key_pass));
    words.spread = plan.spread_on && 1'(key >> plan.spread_bit);
    words.number = key_number;
    words.side_exponent = plan.side_exponent;
    key_bank = ^(key & plan.bank_mask) ^ plan.bank_flip;
    for (int j = 0; j < 8; j++) begin
      key_address[j] = ^(key & plan.address_mask[j]) ^ plan.address_flip[j];
    end
    key_exponent = 10'((key & plan.exponent_mask) << plan.exponent_shift);
    for (int c = 0; c < 4; c++) begin
      words.bank[c] = key_bank ^ plan.axis_bank[c];
      words.address[c] = key_address ^ plan.axis_address[c];
      words.exponent[c] = key_exponent | plan.axis_exponent[c];
    end

    zeros = 1'b0;
    ones = 1'b0;
    slot = '0;
    for (int c = 0; c < 4; c++) begin
      if (plan.radix2) begin
        slot = 2'(c);
      end else if (words.bank[c]) begin
        slot = {1'b1, ones};
        ones = 1'b1;
      end else begin
        slot = {1'b0, zeros};
        zeros = 1'b1;
      end
      words.slot_pick[slot][c] = 1'b1;
    end
  end

  // ROLE SORT
  block_t fetched;
  block_t sorted;

  always_comb begin
    sorted = fetched;
    sorted.axis = '0;
    sorted.bank = '0;
    sorted.address = '0;
    sorted.exponent = '0;
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        if (fetched.slot_pick[k][c]) begin
          sorted.axis[k] = sorted.axis[k] | 2'(c);
        end
        sorted.bank[k] = sorted.bank[k] | (fetched.slot_pick[k][c] & fetched.bank[c]);
        sorted.address[k] = sorted.address[k] | ({8{fetched.slot_pick[k][c]}} & fetched.address[c]);
        sorted.exponent[k] = sorted.exponent[k] | ({10{fetched.slot_pick[k][c]}} & fetched.exponent[c]);
      end
    end
  end

  // RECORD PIPELINE
  // upcoming is read from phase 5, current issues in this period and previous writes its
  // second side early in it.
  block_t upcoming;
  block_t current;
  block_t previous;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fetched.valid <= 1'b0;
      upcoming.valid <= 1'b0;
      current.valid <= 1'b0;
      previous.valid <= 1'b0;
    end else if (advance) begin
      fetched <= words;
      upcoming <= sorted;
      current <= upcoming;
      previous <= current;
    end
  end

  // READ REQUESTS
  // Made a cycle ahead. Reads fall on odd phases, c1 and c2 at 5, c3 at 7, c0 and c2 at 1,
  // c1 and c3 at 3; a radix-2 block reads word k at phase 2k - 3.
  block_t          read_block;
  logic [1:0][1:0] read_slot;
  logic [1:0]      read_use;
  logic [1:0][1:0] read_register;               // operand register of each slot
  request_t [1:0]  read_request;
  logic [2:0][1:0][1:0] next_load;              // [register][port][bank]
  logic [1:0][1:0][1:0] next_load_pairs;        // radix-2 word into R0 or R1


  always_comb begin
    read_block = read_upcoming ? upcoming : current;
    read_use = '0;
    read_slot = '0;
    read_register = '0;
    if (running && next_phase[0] && read_block.valid) begin
      if (read_block.radix2) begin
        read_use = 2'b01;
        read_slot[0] = 2'((next_phase + 3'd3) >> 1);
        read_register[0] = {1'b0, read_slot[0][0]};
      end else begin
        case (next_phase[2:1])
          2'b10: begin
            read_use = 2'b11;
            read_slot = {2'd2, 2'd1};
            read_register = {2'd1, 2'd0};
          end
          2'b11: begin
            read_use = 2'b10;
            read_slot = {2'd3, 2'd0};
            read_register = {2'd0, 2'd0};
          end
          2'b00: begin
            read_use = 2'b11;
            read_slot = {2'd2, 2'd0};
            read_register = {2'd1, 2'd0};
          end
          default: begin
            read_use = 2'b11;
            read_slot = {2'd3, 2'd1};
            read_register = {2'd2, 2'd0};
          end
        endcase
      end
    end
  end

  always_comb begin
    logic bank;
    read_request = '0;
    next_load = '0;
    next_load_pairs = '0;
    for (int u = 0; u < 2; u++) begin
      bank = read_block.bank[read_slot[u]];
      if (read_use[u]) begin
        read_request[bank].valid = 1'b1;
        read_request[bank].port = read_block.port;
        read_request[bank].address = read_block.address[read_slot[u]];
        read_request[bank].number = read_block.number;
        if (read_block.radix2) begin
          next_load_pairs[read_register[u][0]][read_block.port][bank] = 1'b1;
        end else begin
          next_load[read_register[u]][read_block.port][bank] = 1'b1;
        end
      end
    end
  end

  // WRITE REQUESTS
  // A radix-4 block writes side 0 at phase 6 to the addresses of c0 and c2, side 1 at phase 2
  // of the next period to those of c1 and c3. A radix-2 block writes word k back at 2k + 4.
  block_t          write_block;
  logic [1:0][1:0] write_slot;
  logic [1:0]      write_use;
  logic            write_side;
  logic            write_radix2;
  request_t [1:0]  write_request;
  logic            next_final;

  always_comb begin
    write_block = write_previous ? previous : current;
    write_use = '0;
    write_slot = '0;
    write_side = 1'b0;
    write_radix2 = 1'b0;
    if (running && !next_phase[0] && write_block.valid) begin
      if (write_block.radix2) begin
        write_use = 2'b01;
        write_radix2 = 1'b1;
        write_slot[0] = next_phase[2:1] + 2'd2;
      end else if (next_phase[1:0] == 2'b10) begin
        write_use = 2'b11;
        write_side = !next_phase[2];
        write_slot = next_phase[2] ? {2'd2, 2'd0} : {2'd3, 2'd1};
      end
    end
  end

  always_comb begin
    logic bank;
    write_request = '0;
    for (int u = 0; u < 2; u++) begin
      bank = write_block.bank[write_slot[u]];
      if (write_use[u]) begin
        write_request[bank].valid = 1'b1;
        write_request[bank].port = write_block.port;
        write_request[bank].address = write_block.address[write_slot[u]];
        write_request[bank].number = write_block.number;
      end
    end
    next_final = write_previous && (write_use != '0) && write_block.last;
  end

  // BANK CONTROLS
  logic [1:0][1:0] read_hit;
  logic [1:0][1:0] write_hit;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        read_hit[p][b] = read_request[b].valid && (read_request[b].port == 1'(p));
        write_hit[p][b] = write_request[b].valid && (write_request[b].port == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ifft_ce <= '0;
      ifft_we <= '0;
      final_write <= 1'b0;
    end else begin
      ifft_ce <= read_hit | write_hit;
      ifft_we <= write_hit;
      final_write <= next_final;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        ifft_addr[p][b] <= write_request[b].valid ? write_request[b].address : read_request[b].address;
      end
    end
  end

  // OPERAND REGISTERS
  // A word read in cycle r is captured at the end of r + 1. The selects follow the read by a
  // cycle, in a copy per 64 bits. A radix-2 word is captured with its lanes in the order 0, 4,
  // 1, 5, 2, 6, 3, 7, so that each of its issues takes one half of the register, as a radix-4
  // issue does, and the multiplexer in front of the add stage stays at six words.
  logic [2:0][1:0][1:0]      read_load;
  logic [1:0][1:0][1:0]      read_load_pairs;
  logic [2:0][3:0][1:0][1:0] capture_select;    // [register][64 bits][port][bank]
  logic [1:0][3:0][1:0][1:0] capture_pairs;
  logic [2:0][255:0]         operand;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_load <= '0;
      read_load_pairs <= '0;
      capture_select <= '0;
      capture_pairs <= '0;
    end else begin
      read_load <= next_load;
      read_load_pairs <= next_load_pairs;
      for (int r = 0; r < 3; r++) begin
        capture_select[r] <= {4{read_load[r]}};
      end
      for (int r = 0; r < 2; r++) begin
        capture_pairs[r] <= {4{read_load_pairs[r]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [63:0] word;
    for (int r = 0; r < 3; r++) begin
      for (int g = 0; g < 4; g++) begin
        word = '0;
        for (int p = 0; p < 2; p++) begin
          for (int b = 0; b < 2; b++) begin
            word = word | ({64{capture_select[r][g][p][b]}} & ifft_rdata[p][b][64 * g +: 64]);
            if (r < 2) begin
              word = word | ({64{capture_pairs[r % 2][g][p][b]}}
                             & {ifft_rdata[p][b][32 * (g + 4) +: 32], ifft_rdata[p][b][32 * g +: 32]});
            end
          end
        end
        if (capture_select[r][g] != '0 || (r < 2 && capture_pairs[r % 2][g] != '0)) begin
          operand[r][64 * g +: 64] <= word;
        end
      end
    end
  end

  // ISSUE SELECTS
  // Decoded a cycle ahead, one set per butterfly input. An issue takes one half of one
  // register: R0, R1, R0, R0 for side 0 of a radix-4 block and R0, R0, R1, R2 for side 1,
  // and both halves of R0 and then of R1 in a radix-2 block.
  block_t               issue_block;
  logic                 next_issue_valid;
  logic [1:0]           next_issue_register;
  logic [2:0]           next_issue_hold;        // one-hot H0 to H2

  logic                 issue_valid;
  logic                 issue_radix2;
  logic [1:0]           issue_shift;
  logic [3:0][2:0][1:0] pick;                   // [input][register][half]
  logic [2:0]           issue_hold;

  always_comb begin
    issue_block = issue_upcoming ? upcoming : current;
    next_issue_valid = running && issue_block.valid;
    next_issue_hold = '0;
    if (issue_block.radix2) begin
      next_issue_register = {1'b0, next_phase[1]};
      next_issue_hold[0] = !next_phase[0];
    end else begin
      case (next_phase)
        3'd1, 3'd6: next_issue_register = 2'd1;
        3'd7: next_issue_register = 2'd2;
        default: next_issue_register = 2'd0;
      endcase
      if (next_phase[1:0] != 2'd3) begin
        next_issue_hold[next_phase[1:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      pick <= '0;
      issue_hold <= '0;
    end else begin
      issue_valid <= next_issue_valid;
      pick <= '0;
      for (int k = 0; k < 4; k++) begin
        if (next_issue_valid) begin
          pick[k][next_issue_register][issue_block.radix2 ? next_phase[0] : next_phase[2]] <= 1'b1;
        end
      end
      issue_hold <= next_issue_valid ? next_issue_hold : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    issue_radix2 <= issue_block.radix2;
    issue_shift <= issue_block.shift;
  end

  logic [3:0][31:0] butterfly_input;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      butterfly_input[k] = '0;
      for (int r = 0; r < 3; r++) begin
        for (int h = 0; h < 2; h++) begin
          butterfly_input[k] = butterfly_input[k] | ({32{pick[k][r][h]}} & operand[r][32 * (4 * h + k) +: 32]);
        end
      end
    end
  end

  // TWIDDLE EXPONENTS
  // Registered two cycles ahead of the issue, as the butterfly takes them a cycle early.
  block_t      exponent_block;
  logic [2:0]  exponent_phase;
  logic [1:0]  exponent_slot;
  logic [9:0]  issue_exponent;

  assign exponent_phase = next_phase + 3'd1;

  always_comb begin
    exponent_block = exponent_upcoming ? upcoming : current;
    exponent_slot = exponent_phase[2] ? exponent_phase[1:0] : exponent_phase[1:0] + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (exponent_block.radix2) begin
      issue_exponent <= '0;
    end else begin
      issue_exponent <= exponent_block.exponent[exponent_slot]
                        | (exponent_phase[2] ? exponent_block.side_exponent : 10'd0);
    end
  end

  // BUTTERFLY
  logic        result_valid;
  logic [31:0] result [4];
  logic        result_saturated;

  ifft_butterfly #(
    .BFLY_WIDTH(BFLY_WIDTH)
  ) u_butterfly (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (issue_valid),
    .in_radix2     (issue_radix2),
    .in_shift      (issue_shift),
    .in_exponent   (issue_exponent),
    .in_a          (butterfly_input[0]),
    .in_b          (butterfly_input[1]),
    .in_c          (butterfly_input[2]),
    .in_d          (butterfly_input[3]),
    .out_valid     (result_valid),
    .out_y0        (result[0]),
    .out_y1        (result[1]),
    .out_y2        (result[2]),
    .out_y3        (result[3]),
    .out_saturated (result_saturated)
  );

  assign saturated = result_saturated;

  // RESULT HOLDS
  // Results of issues 0 to 2 of each side are held, issue 3 goes to the write straight from
  // the butterfly. A radix-2 block holds its even issues in H0.
  logic [2:0][2:0]       hold_tag;              // issue hold at the butterfly's three stages
  logic [2:0][3:0][31:0] hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_tag <= '0;
    end else begin
      hold_tag <= {hold_tag[1:0], issue_hold};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (hold_tag[2][k]) begin
        hold[k] <= {result[3], result[2], result[1], result[0]};
      end
    end
  end

  // WRITE DATA
  // Lane 4 l + c of the word for bank b on side a takes output 2 h + l of butterfly (a, c),
  // with h = b ^ a ^ spread. Its source is the hold or the butterfly output that carries c's
  // role in the side's issue order. Selects are decoded a cycle ahead, per bank and axis value.
  logic [1:0][3:0][3:0][1:0] next_pick_write;   // [bank][c][source][h]
  logic [1:0][3:0][3:0][1:0] pick_write;
  logic [1:0][3:0]           pick_write_radix2; // [bank][c]

  always_comb begin
    logic [1:0] role;
    logic [1:0] source;
    next_pick_write = '0;
    role = '0;
    source = '0;
    if (write_use != '0 && !write_radix2) begin
      for (int c = 0; c < 4; c++) begin
        role = '0;
        for (int k = 0; k < 4; k++) begin
          if (write_block.axis[k] == 2'(c)) begin
            role = 2'(k);
          end
        end
        source = write_side ? role : role - 2'd1;
        for (int b = 0; b < 2; b++) begin
          next_pick_write[b][c][source][1'(b) ^ write_side ^ write_block.spread] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_write <= '0;
      pick_write_radix2 <= '0;
    end else begin
      pick_write <= next_pick_write;
      pick_write_radix2 <= {8{write_radix2}};
    end
  end

  logic [3:0][3:0][31:0] source_result;         // H0, H1, H2, butterfly output
  logic [1:0][255:0]     write_data;

  always_comb begin
    source_result[0] = hold[0];
    source_result[1] = hold[1];
    source_result[2] = hold[2];
    source_result[3] = {result[3], result[2], result[1], result[0]};
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 2; l++) begin
        for (int c = 0; c < 4; c++) begin
          write_data[b][32 * (4 * l + c) +: 32] = {32{pick_write_radix2[b][c]}}
                                                  & source_result[3 * (c >> 1)][2 * l + (c & 1)];
          for (int s = 0; s < 4; s++) begin
            for (int h = 0; h < 2; h++) begin
              write_data[b][32 * (4 * l + c) +: 32] = write_data[b][32 * (4 * l + c) +: 32]
                                                      | ({32{pick_write[b][c][s][h]}} & source_result[s][2 * h + l]);
            end
          end
        end
      end
    end
  end

  assign ifft_wdata = {write_data, write_data};

  // CHECKS
  // The registers and nets below feed the assertions only.
  localparam int LATENCY = 9;

  for (genvar p = 0; p < 2; p++) begin : gen_port_checks
    for (genvar b = 0; b < 2; b++) begin : gen_bank_checks
      a_one_access: assert property (@(posedge clk) disable iff (rst) !(read_hit[p][b] && write_hit[p][b]));
    end
  end

  a_two_reads: assert property (@(posedge clk) disable iff (rst)
    (read_use == 2'b11) |-> (read_block.bank[read_slot[0]] != read_block.bank[read_slot[1]]));

  // Two words of a radix-4 block in each bank
  a_bank_split: assert property (@(posedge clk) disable iff (rst)
    (advance && fetched.valid && !fetched.radix2) |-> ($countones(fetched.bank) == 2));

  // Addresses read per port, bank and block, by the block number modulo 4. A block's
  // entry is cleared as it enters upcoming, long after the block four earlier wrote.
  logic [1:0]                      access_number;
  logic [1:0][1:0][3:0][255:0]     read_log;

  always_ff @(posedge clk) begin
    access_number <= write_request[0].valid ? write_request[0].number
                   : write_request[1].valid ? write_request[1].number
                   : read_request[0].valid ? read_request[0].number
                   : read_request[1].number;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_log <= '0;
    end else begin
      if (advance && fetched.valid) begin
        for (int p = 0; p < 2; p++) begin
          for (int b = 0; b < 2; b++) begin
            read_log[p][b][fetched.number] <= '0;
          end
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < 2; b++) begin
          if (ifft_ce[p][b] && !ifft_we[p][b]) begin
            read_log[p][b][access_number][ifft_addr[p][b]] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_port_log
    for (genvar b = 0; b < 2; b++) begin : gen_bank_log
      a_write_read_in_block: assert property (@(posedge clk) disable iff (rst)
        (ifft_ce[p][b] && ifft_we[p][b]) |-> read_log[p][b][access_number][ifft_addr[p][b]]);
    end
  end

  // Read-to-write latency, following the data: each operand register keeps the cycle of its
  // read, each issue the oldest read it used, through the butterfly and the holds to the write.
  logic [2:0][15:0] operand_time;
  logic [15:0]      issue_time;
  logic [2:0][15:0] stage_time;
  logic [2:0][15:0] hold_time;
  logic [3:0][15:0] source_time;
  logic [1:0][15:0] write_time;
  logic [1:0][15:0] write_latency;
  logic [15:0]      latency_max;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      if (capture_select[r] != '0 || (r < 2 && capture_pairs[r % 2] != '0)) begin
        operand_time[r] <= cycle_count - 16'd1;
      end
    end
    stage_time <= {stage_time[1:0], issue_time};
    for (int k = 0; k < 3; k++) begin
      if (hold_tag[2][k]) begin
        hold_time[k] <= stage_time[2];
      end
    end
  end

  always_comb begin
    issue_time = '1;
    for (int r = 0; r < 3; r++) begin
      if (pick[0][r] != '0) begin
        issue_time = (operand_time[r] < issue_time) ? operand_time[r] : issue_time;
      end
    end
    source_time = {stage_time[2], hold_time[2], hold_time[1], hold_time[0]};
    for (int b = 0; b < 2; b++) begin
      write_time[b] = '1;
      for (int s = 0; s < 4; s++) begin
        if (pick_write[b][0][s] != '0 || pick_write[b][1][s] != '0 || pick_write[b][2][s] != '0
            || pick_write[b][3][s] != '0 || (pick_write_radix2[b][0] && (s == 0 || s == 3))) begin
          write_time[b] = (source_time[s] < write_time[b]) ? source_time[s] : write_time[b];
        end
      end
      write_latency[b] = cycle_count - write_time[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      latency_max <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((ifft_we[0][b] || ifft_we[1][b]) && write_latency[b] > latency_max) begin
          latency_max <= write_latency[b];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_latency_checks
    a_latency: assert property (@(posedge clk) disable iff (rst)
      (ifft_ce[0][b] && ifft_we[0][b] || ifft_ce[1][b] && ifft_we[1][b]) |-> (write_latency[b] <= 16'(LATENCY)));
  end

  a_latency_reached: assert property (@(posedge clk) disable iff (rst) ifft_done |-> (latency_max == 16'(LATENCY)));

endmodule
