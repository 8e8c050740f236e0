// In-place IFFT of both antenna ports in the sample buffers, one radix-4 butterfly per cycle.
module ifft_engine
  import ofdm_pkg::*;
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

  // Slot patterns: how the eight butterflies of a group take their inputs from words A to D
  localparam logic [1:0] MODE_WIDE = 2'd0;      // stride 8 or more
  localparam logic [1:0] MODE_STRIDE4 = 2'd1;
  localparam logic [1:0] MODE_STRIDE2 = 2'd2;
  localparam logic [1:0] MODE_STRIDE1 = 2'd3;   // also the radix-2 pass

  // A group's words are read in cycles 0 and 1 of its period and written in cycles 14 and 15.
  localparam int WRITE_DELAY = 14;
  localparam int READ_TO_WRITE = 15;

  typedef struct packed {
    logic             valid;
    logic             last;
    logic             port;
    logic             radix2;
    logic [1:0]       mode;
    logic [1:0]       shift;
    logic [3:0]       slot_shift;               // log2 of 1,024 / stride
    logic [9:0]       base_exponent;
    logic [3:0][8:0]  word;                     // A, B, C, D
    logic             bank_a;                   // bank of A and D
  } group_t;

  typedef struct packed {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
  } operands_t;

  function automatic logic [31:0] sample(input logic [255:0] word, input int index);
    return word[32 * index +: 32];
  endfunction

  // Butterfly inputs of slot i; radix-2 butterflies pair (a, c) and (b, d)
  function automatic operands_t select_operands(input logic [1:0] mode, input logic radix2,
                                                input logic [2:0] slot, input logic [3:0][255:0] word);
    operands_t result;
    int w;
    int x;
    case (mode)
      MODE_WIDE: begin
        x = int'(slot);
        result.a = sample(word[0], x);
        result.b = sample(word[1], x);
        result.c = sample(word[2], x);
        result.d = sample(word[3], x);
      end
      MODE_STRIDE4: begin
        w = slot[2] ? 2 : 0;
        x = int'(slot[1:0]);
        result.a = sample(word[w], x);
        result.b = sample(word[w], x + 4);
        result.c = sample(word[w + 1], x);
        result.d = sample(word[w + 1], x + 4);
      end
      MODE_STRIDE2: begin
        w = int'(slot[2:1]);
        x = int'(slot[0]);
        result.a = sample(word[w], x);
        result.b = sample(word[w], x + 2);
        result.c = sample(word[w], x + 4);
        result.d = sample(word[w], x + 6);
      end
      default: begin
        w = int'(slot[2:1]);
        x = slot[0] ? 4 : 0;
        result.a = sample(word[w], x);
        result.b = sample(word[w], radix2 ? x + 2 : x + 1);
        result.c = sample(word[w], radix2 ? x + 1 : x + 2);
        result.d = sample(word[w], x + 3);
      end
    endcase
    return result;
  endfunction

  // SEQUENCE
  // Pass by pass, port 0 then port 1, N/32 groups of four words each.
  logic        running;
  logic        issuing;
  logic [2:0]  phase;
  logic [1:0]  fft_size;
  logic [3:0]  log2_points;
  logic [11:0] pass_shift;
  logic [2:0]  pass;
  logic        port;
  logic [6:0]  group_index;
  logic [15:0] cycle_count;

  logic [2:0]  last_pass;
  logic [6:0]  last_group;
  logic        last_issue;
  logic        start;
  logic        start_side;

  assign log2_points = 4'd9 + 4'(fft_size);
  assign last_pass = 3'((log2_points + 4'd1) >> 1) - 3'd1;
  assign last_group = 7'((8'd1 << (log2_points - 4'd5)) - 8'd1);
  assign last_issue = (pass == last_pass) && port && (group_index == last_group);

  assign start_side = (side_state[!last_fill_side] == SIDE_FILLED) ? !last_fill_side : last_fill_side;
  assign start = !running && !ifft_done && (side_state[start_side] == SIDE_FILLED);

  // NEXT GROUP
  group_t next_group;

  always_comb begin
    int stride_log2;
    int word_stride_log2;
    logic [8:0] base;
    next_group = '0;
    stride_log2 = int'(log2_points) - 2 * (int'(pass) + 1);
    word_stride_log2 = (stride_log2 >= 3) ? stride_log2 - 3 : 0;
    base = 9'(((int'(group_index) >> word_stride_log2) << (word_stride_log2 + 2))
              | (int'(group_index) & ((1 << word_stride_log2) - 1)));
    next_group.valid = issuing;
    next_group.last = last_issue;
    next_group.port = port;
    next_group.radix2 = (stride_log2 < 0);
    next_group.shift = 2'(pass_shift >> (2 * pass));
    next_group.slot_shift = (stride_log2 < 0) ? 4'd10 : 4'(10 - stride_log2);
    if (stride_log2 >= 3) begin
      next_group.mode = MODE_WIDE;
      next_group.base_exponent = 10'(int'(base) << (13 - stride_log2));
    end else if (stride_log2 == 2) begin
      next_group.mode = MODE_STRIDE4;
    end else if (stride_log2 == 1) begin
      next_group.mode = MODE_STRIDE2;
    end else begin
      next_group.mode = MODE_STRIDE1;
    end
    for (int j = 0; j < 4; j++) begin
      next_group.word[j] = base + 9'(j << word_stride_log2);
    end
    next_group.bank_a = word_bank(base);
  end

  // GROUP RECORDS
  // record[0] was issued at the start of this period, record[1] before it.
  group_t record [2];
  logic   final_write;                         // phase 7 of the last group's second period

  assign final_write = running && (phase == 3'd7) && record[1].valid && record[1].last;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      issuing <= 1'b0;
      phase <= '0;
      ifft_side <= 1'b0;
      fft_size <= 2'd3;
      pass_shift <= '0;
      pass <= '0;
      port <= 1'b0;
      group_index <= '0;
      cycle_count <= '0;
      for (int r = 0; r < 2; r++) begin
        record[r] <= '0;
      end
    end else if (start) begin
      running <= 1'b1;
      issuing <= 1'b1;
      phase <= 3'd7;
      ifft_side <= start_side;
      fft_size <= cfg.fft_size;
      pass_shift <= cfg.pass_shift;
      pass <= '0;
      port <= 1'b0;
      group_index <= '0;
      cycle_count <= '0;
      for (int r = 0; r < 2; r++) begin
        record[r] <= '0;
      end
    end else if (running) begin
      phase <= phase + 3'd1;
      cycle_count <= cycle_count + 16'd1;
      if (phase == 3'd7) begin
        record[0] <= next_group;
        record[1] <= record[0];
        if (issuing) begin
          if (last_issue) begin
            issuing <= 1'b0;
          end
          if (group_index == last_group) begin
            group_index <= '0;
            port <= !port;
            if (port) begin
              pass <= pass + 3'd1;
            end
          end else begin
            group_index <= group_index + 7'd1;
          end
        end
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

  // BANK REQUESTS
  // Reads of A, B in phase 0 and of D, C in phase 1; writes of A, B in phase 6 and of D, C in phase 7
  // of the next period. Requests are made one cycle ahead, in phases 7, 0, 5 and 6.
  logic [3:0]      request_valid;
  logic [3:0]      request_write;
  group_t          request_group [4];
  logic [3:0][1:0] request_word;                // word index of the bank_a access; the other bank takes word 1 or 2

  always_comb begin
    request_group[0] = next_group;
    request_group[1] = record[0];
    request_group[2] = record[1];
    request_group[3] = record[1];
    request_valid[0] = running && (phase == 3'd7) && next_group.valid;
    request_valid[1] = running && (phase == 3'd0) && record[0].valid;
    request_valid[2] = running && (phase == 3'd5) && record[1].valid;
    request_valid[3] = running && (phase == 3'd6) && record[1].valid;
    request_write = 4'b1100;
    request_word[0] = 2'd0;
    request_word[1] = 2'd3;
    request_word[2] = 2'd0;
    request_word[3] = 2'd3;
  end

  // Every request takes both banks of its port, so enables are kept per port
  logic [1:0]           next_ce;
  logic [1:0]           next_we;
  logic [1:0][1:0][7:0] next_addr;
  logic [1:0]           port_ce;
  logic [1:0]           port_we;

  always_comb begin
    logic p;
    logic bank;
    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    for (int r = 0; r < 4; r++) begin
      p = request_group[r].port;
      bank = request_group[r].bank_a;
      if (request_valid[r]) begin
        next_ce[p] = 1'b1;
        next_we[p] = request_write[r];
        next_addr[p][bank] = word_addr(request_group[r].word[request_word[r]]);
        next_addr[p][!bank] = word_addr(request_group[r].word[request_word[r] == 2'd0 ? 1 : 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      port_ce <= next_ce;
      port_we <= next_we;
    end
  end

  assign ifft_ce = {{2{port_ce[1]}}, {2{port_ce[0]}}};
  assign ifft_we = {{2{port_we[1]}}, {2{port_we[0]}}};

  always_ff @(posedge clk) begin
    ifft_addr <= next_addr;
  end

  // READ CAPTURE
  // Bank outputs are captured in the cycle after a read only, so that the engine never
  // depends on the macro holding its output. A and B are then held from phase 2 for the group.
  logic [1:0]             capture_enable;
  logic [1:0][1:0][255:0] captured;
  logic [255:0]           hold_a;
  logic [255:0]           hold_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= port_ce & ~port_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (capture_enable[p]) begin
        captured[p] <= ifft_rdata[p];
      end
    end
    if (phase == 3'd2) begin
      hold_a <= captured[record[0].port][record[0].bank_a];
      hold_b <= captured[record[0].port][!record[0].bank_a];
    end
  end

  // SLOT SELECTION
  // Slots 0 to 4 in phases 3 to 7, slots 5 and 6 in phases 0 and 1 of the next period.
  // C and D leave the capture flops after phase 1, so slot 7 is selected together with slot 6.
  // The phase decodes and the slot group of this stage are registered a cycle ahead from the
  // next phase and records, with copies of the slot, the tail select and the capture select,
  // to keep the phase off the operand multiplexers.
  group_t           slot_group;
  group_t           record_next [2];
  logic [7:0]       slot_port;                 // per 64 bits of C and D
  logic [7:0]       slot_bank;
  logic [2:0]       slot;
  logic [3:0][255:0] slot_words;
  operands_t        slot_operands;
  operands_t        last_operands;
  operands_t        copy_operands [4];
  logic [2:0]       phase_next;
  logic [3:0][2:0]  slot_copy;                 // phase - 3, per operand
  logic [3:0]       tail_pick;                 // phase == 2, per operand

  always_comb begin
    if (start) begin
      phase_next = 3'd7;
    end else if (running) begin
      phase_next = phase + 3'd1;
    end else begin
      phase_next = phase;
    end
  end

  always_comb begin
    if (start) begin
      record_next[0] = '0;
      record_next[1] = '0;
    end else if (running && phase == 3'd7) begin
      record_next[0] = next_group;
      record_next[1] = record[0];
    end else begin
      record_next[0] = record[0];
      record_next[1] = record[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_copy <= {4{3'd5}};
      tail_pick <= '0;
      slot_group <= '0;
      slot_port <= '0;
      slot_bank <= '0;
    end else begin
      slot_copy <= {4{phase_next - 3'd3}};
      tail_pick <= {4{phase_next == 3'd2}};
      if (phase_next >= 3'd3) begin
        slot_group <= record_next[0];
        slot_port <= {8{record_next[0].port}};
        slot_bank <= {8{record_next[0].bank_a}};
      end else begin
        slot_group <= record_next[1];
        slot_port <= {8{record_next[1].port}};
        slot_bank <= {8{record_next[1].bank_a}};
      end
    end
  end

  always_comb begin
    slot = slot_copy[0];
    slot_words[0] = hold_a;
    slot_words[1] = hold_b;
    for (int g = 0; g < 4; g++) begin
      slot_words[2][64 * g +: 64] = captured[slot_port[g]][!slot_bank[g]][64 * g +: 64];
      slot_words[3][64 * g +: 64] = captured[slot_port[4 + g]][slot_bank[4 + g]][64 * g +: 64];
    end
    for (int k = 0; k < 4; k++) begin
      copy_operands[k] = select_operands(slot_group.mode, slot_group.radix2, slot_copy[k], slot_words);
    end
    slot_operands.a = copy_operands[0].a;
    slot_operands.b = copy_operands[1].b;
    slot_operands.c = copy_operands[2].c;
    slot_operands.d = copy_operands[3].d;
    last_operands = select_operands(slot_group.mode, slot_group.radix2, 3'd7, slot_words);
  end

  logic        operand_valid;
  logic        operand_radix2;
  logic [1:0]  operand_shift;
  logic [1:0]  operand_mode;
  logic [2:0]  operand_slot;
  logic [9:0]  slot_exponent;                  // a cycle ahead of the operands
  operands_t   operand;
  operands_t   tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= running && slot_group.valid;
    end
  end

  assign slot_exponent = slot_group.base_exponent | 10'({7'd0, slot} << slot_group.slot_shift);

  always_ff @(posedge clk) begin
    operand_radix2 <= slot_group.radix2;
    operand_shift <= slot_group.shift;
    operand_mode <= slot_group.mode;
    operand_slot <= slot;
    operand.a <= tail_pick[0] ? tail.a : slot_operands.a;
    operand.b <= tail_pick[1] ? tail.b : slot_operands.b;
    operand.c <= tail_pick[2] ? tail.c : slot_operands.c;
    operand.d <= tail_pick[3] ? tail.d : slot_operands.d;
    if (phase == 3'd1) begin
      tail <= last_operands;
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
    .in_valid      (operand_valid),
    .in_radix2     (operand_radix2),
    .in_shift      (operand_shift),
    .in_exponent   (slot_exponent),
    .in_a          (operand.a),
    .in_b          (operand.b),
    .in_c          (operand.c),
    .in_d          (operand.d),
    .out_valid     (result_valid),
    .out_y0        (result[0]),
    .out_y1        (result[1]),
    .out_y2        (result[2]),
    .out_y3        (result[3]),
    .out_saturated (result_saturated)
  );

  assign saturated = result_saturated;

  // Slot tags follow the butterfly's stages up to its last one
  logic [1:0][1:0] tag_mode;
  logic [1:0][2:0] tag_slot;
  logic [1:0]      tag_valid;                  // butterfly valid of the same stage

  always_ff @(posedge clk) begin
    tag_mode <= {tag_mode[0], operand_mode};
    tag_slot <= {tag_slot[0], operand_slot};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], operand_valid};
    end
  end

  // RESULT COLLECTION
  // Sample x of word w takes output collect_source of the next result when collect_hit is set.
  // Both are decoded a cycle ahead from the tags, so that the tags do not drive 1,024 enables.
  logic [3:0][7:0][31:0] collected;
  logic [3:0][7:0]       collect_hit;
  logic [3:0][7:0][1:0]  collect_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_hit <= '0;
    end else begin
      collect_hit <= '0;
      for (int q = 0; q < 4; q++) begin
        int w;
        int x;
        case (tag_mode[1])
          MODE_WIDE: begin
            w = q;
            x = int'(tag_slot[1]);
          end
          MODE_STRIDE4: begin
            w = (tag_slot[1][2] ? 2 : 0) + q / 2;
            x = int'(tag_slot[1][1:0]) + 4 * (q % 2);
          end
          MODE_STRIDE2: begin
            w = int'(tag_slot[1][2:1]);
            x = int'(tag_slot[1][0]) + 2 * q;
          end
          default: begin
            w = int'(tag_slot[1][2:1]);
            x = (tag_slot[1][0] ? 4 : 0) + q;
          end
        endcase
        collect_hit[w][x] <= tag_valid[1];
        collect_source[w][x] <= 2'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int x = 0; x < 8; x++) begin
        if (collect_hit[w][x]) begin
          collected[w][x] <= result[collect_source[w][x]];
        end
      end
    end
  end

  // WRITE DATA
  // Word selects per bank are registered a cycle ahead. In phase 6 slot 7 is still in the
  // butterfly output, and only wide groups need it in A and B.
  logic [1:0][3:0] write_pick;                 // one-hot A, B, C, D
  logic            write_bypass;

  always_ff @(posedge clk) begin
    write_bypass <= (phase == 3'd5) && (record[1].mode == MODE_WIDE);
    for (int b = 0; b < 2; b++) begin
      if (phase == 3'd5) begin
        write_pick[b] <= (b == int'(record[1].bank_a)) ? 4'b0001 : 4'b0010;
      end else if (phase == 3'd6) begin
        write_pick[b] <= (b == int'(record[1].bank_a)) ? 4'b1000 : 4'b0100;
      end else begin
        write_pick[b] <= 4'b0000;
      end
    end
  end

  logic [3:0][255:0] write_word;
  logic [1:0][255:0] write_data;

  always_comb begin
    write_word = collected;
    if (write_bypass) begin
      write_word[0][255:224] = result[0];
      write_word[1][255:224] = result[1];
    end
    for (int b = 0; b < 2; b++) begin
      write_data[b] = '0;
      for (int j = 0; j < 4; j++) begin
        write_data[b] = write_data[b] | ({256{write_pick[b][j]}} & write_word[j]);
      end
    end
  end

  assign ifft_wdata = {write_data, write_data};

  // CHECKS
  for (genvar p = 0; p < 2; p++) begin : gen_port_checks
    logic [3:0] port_requests;

    always_comb begin
      for (int r = 0; r < 4; r++) begin
        port_requests[r] = request_valid[r] && (request_group[r].port == 1'(p));
      end
    end

    // At most one access per bank and cycle, as every request takes both banks of its port
    a_one_access: assert property (@(posedge clk) disable iff (rst) $onehot0(port_requests));

    for (genvar b = 0; b < 2; b++) begin : gen_bank_checks
      // A word is written back WRITE_DELAY cycles after it was read, to the same address
      a_write_after_read: assert property (@(posedge clk) disable iff (rst)
        (ifft_ce[p][b] && ifft_we[p][b]) |->
          ($past(ifft_ce[p][b] && !ifft_we[p][b], WRITE_DELAY) && $past(ifft_addr[p][b], WRITE_DELAY) == ifft_addr[p][b]));
      a_read_then_write: assert property (@(posedge clk) disable iff (rst)
        (running && cycle_count >= 16'(WRITE_DELAY) && $past(ifft_ce[p][b] && !ifft_we[p][b], WRITE_DELAY)) |->
          (ifft_ce[p][b] && ifft_we[p][b] && ifft_addr[p][b] == $past(ifft_addr[p][b], WRITE_DELAY)));

      // No word is read again while its write is pending
      for (genvar k = 1; k < WRITE_DELAY; k++) begin : gen_pending
        a_no_pending_read: assert property (@(posedge clk) disable iff (rst)
          (ifft_ce[p][b] && !ifft_we[p][b] && cycle_count >= 16'(k)) |->
            !($past(ifft_ce[p][b] && !ifft_we[p][b], k) && $past(ifft_addr[p][b], k) == ifft_addr[p][b]));
      end
    end
  end

  // Two words of one request sit in different banks, A and D in one bank
  a_bank_split: assert property (@(posedge clk) disable iff (rst)
    next_group.valid |->
      (word_bank(next_group.word[0]) != word_bank(next_group.word[1]))
      && (word_bank(next_group.word[0]) == word_bank(next_group.word[3]))
      && (word_bank(next_group.word[1]) == word_bank(next_group.word[2])));

  // Read-to-write latency: a group's last write comes READ_TO_WRITE cycles after its first read
  logic        first_read;
  logic [9:0]  first_read_key;
  logic        last_write;
  logic [9:0]  last_write_key;

  assign first_read = running && (phase == 3'd0) && record[0].valid;
  assign first_read_key = {record[0].port, record[0].word[0]};
  assign last_write = running && (phase == 3'd7) && record[1].valid;
  assign last_write_key = {record[1].port, record[1].word[0]};

  a_latency: assert property (@(posedge clk) disable iff (rst)
    last_write |-> ($past(first_read, READ_TO_WRITE) && $past(first_read_key, READ_TO_WRITE) == last_write_key));
  a_latency_bound: assert property (@(posedge clk) disable iff (rst)
    (running && cycle_count >= 16'(READ_TO_WRITE) && $past(first_read, READ_TO_WRITE)) |-> (last_write && last_write_key == $past(first_read_key, READ_TO_WRITE)));

endmodule
