// Builds the resource-grid lines of one symbol from the RE stream and the reference signals.
module allocator
  import ofdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  carrier_cfg_t cfg,
  input  logic         applied,

  input  alloc_desc_t  alloc_desc,
  input  logic         alloc_valid,
  output logic         alloc_accept,
  output logic         alloc_reject,

  input  logic [63:0]  re_tdata,
  input  logic         re_tvalid,
  input  logic         re_tlast,
  output logic         re_tready,

  output logic         grid_we,
  output logic         grid_side,
  output logic [7:0]   grid_line,
  output logic [255:0] grid_data0,
  output logic [255:0] grid_data1,

  input  logic [1:0]   side_empty,
  output logic         side_fill_done,
  output logic         side_fill_side,
  output alloc_desc_t  side_ctx,

  output logic         realign,
  output logic         stream_error,
  output logic         busy,

  // STOP RULE, from flops
  output logic         re_start_one,            // the RE stream may start one packet
  output logic         header_waiting           // an RE header waits for its descriptor
);

  typedef enum logic [2:0] {
    IDLE,
    DISCARD,
    SETUP,
    INIT,
    LINES,
    FINISH,
    DRAIN
  } state_t;

  // Layer 0 and layer 1 sources of a planned RE.
  localparam logic [1:0] SRC_ZERO = 2'd0;
  localparam logic [1:0] SRC_PAIR = 2'd1;
  localparam logic [1:0] SRC_QPSK = 2'd2;
  localparam logic [1:0] SRC_SYNC = 2'd3;

  // SSB boundaries, subcarriers counted from SSB_START
  localparam int BOUNDS = 6;
  localparam int B_SSB = 0;
  localparam int B_PBCH_LOW_END = 1;
  localparam int B_SEQ = 2;
  localparam int B_SEQ_END = 3;
  localparam int B_PBCH_HIGH = 4;
  localparam int B_SSB_END = 5;
  localparam int BOUND_OFFSET [BOUNDS] = '{0, 48, 56, 183, 192, 240};

  state_t       state;
  logic         setup;                          // state is SETUP
  logic         window_setup;                   // copy of setup for the PBCH window
  logic [2:0]   gold_load;                      // copies of setup, one per generator
  alloc_desc_t  desc;
  logic         fill_side;
  logic         re_flush;                       // dropping the first RE packet after reset

  // SYMBOL CONSTANTS
  logic [8:0]   num_rbs;
  logic [7:0]   last_line;                      // ceil(K / 16) - 1
  logic [9:0]   pdsch_end;
  logic [9:0]   csirs_end;
  logic [8:0]   bound_line [BOUNDS];
  logic [3:0]   bound_offset [BOUNDS];
  logic [11:0]  csirs_columns;                  // both CSI-RS subcarriers of an RB
  logic [11:0]  csirs_first_column;
  logic [11:0]  ptrs_column;
  logic [1:0]   ptrs_rb_ref;                    // RB mod 4 of the PTRS RBs: start + offset
  logic [1:0]   pbch_offset;                    // PBCH DMRS values before the symbol's first
  logic [7:0]   rs_pos;
  logic [7:0]   rs_neg;
  logic [7:0]   sync_pos;
  logic [7:0]   sync_neg;
  logic         ssb_on;
  logic         ssb_has_seq;

  // SEQUENCE SOURCES
  logic [31:0]  dmrs_word;
  logic [31:0]  csirs_word;
  logic [31:0]  pbch_word;
  logic         dmrs_ready;
  logic         csirs_ready;
  logic         pbch_ready;
  logic         dmrs_step;
  logic         csirs_step;
  logic         pbch_step;
  logic [127:0] pbch_window;
  logic [2:0]   pbch_loads;
  logic         sync_start;
  logic         sync_ready;
  logic         sync_shift;
  logic [15:0]  sync_window;

  // LINE COUNTERS (stage 0)
  logic [7:0]   s0_line;
  logic [1:0]   s0_phase;                       // line mod 3
  logic [1:0]   s0_group;                       // (line / 3) mod 4
  logic [8:0]   s0_rb;                          // first RB touched by the line
  logic [8:0]   s0_rb_next;
  logic         s0_more;

  // LINE CONDITIONS (stage 1)
  logic         s1_valid;
  logic [7:0]   s1_line;
  logic [15:0]  s1_carrier;                     // RE below K
  logic [15:0]  s1_pdsch;
  logic [15:0]  s1_csirs;
  logic [15:0]  s1_csirs_first;
  logic [15:0]  s1_ptrs;
  logic [15:0]  s1_second_rb;
  logic [7:0]   s1_csirs_value;                 // two QPSK values of the first and of the second RB
  logic [15:0]  s1_dmrs;
  logic [15:0]  s1_ssb;
  logic [15:0]  s1_seq;
  logic [15:0]  s1_pbch;
  logic [15:0]  s1_pbch_dmrs;
  logic         s1_seq_shift;

  logic [15:0]  bound_mask [BOUNDS];
  logic [8:0]   line_wide;
  logic [7:0]   csirs_line_value;

  logic [1:0]   rb_carrier;                     // index 0 first RB of the line, 1 second
  logic [1:0]   rb_pdsch;
  logic [1:0]   rb_csirs;
  logic [1:0]   rb_ptrs;
  logic [15:0]  re_second_rb;
  logic [15:0]  re_csirs_column;
  logic [15:0]  re_csirs_first;
  logic [15:0]  re_ptrs_column;
  logic [15:0]  ssb_mask;
  logic [15:0]  pbch_mask;

  // RE CLASSIFICATION
  logic [3:0]   pbch_slot_used;
  logic [1:0]   pbch_slot_index [4];
  logic [2:0]   pbch_used_count;
  logic [2:0]   pbch_moves_left;
  logic [7:0]   pbch_moving;                    // one copy per 16 window bits
  logic [15:0]  pbch_dmrs_position;

  // LINE PLAN (stage 2)
  logic              plan_valid;
  logic [7:0]        plan_line;
  logic [15:0][1:0]  plan_src0;
  logic [15:0][1:0]  plan_src1;
  logic [15:0][1:0]  plan_value0;
  logic [15:0][1:0]  plan_value1;
  logic [15:0][1:0]  next_src0;
  logic [15:0][1:0]  next_src1;
  logic [15:0][1:0]  next_value0;
  logic [15:0][1:0]  next_value1;
  logic [2:0]        walk_count;

  // RE PAIRS
  logic [2:0][31:0]  pairs;
  logic [1:0]        pair_count;
  logic [2:0][31:0]  pairs_next;
  logic [1:0]        kept_count;
  logic [1:0]        consumed;
  logic              tlast_seen;
  logic              starved;

  logic         decide;
  logic         start;
  logic         reject;
  logic         drop_re;
  logic [7:0]   tag_diff;
  logic         re_match;
  logic         re_ahead;
  logic         data_phase;
  logic         data_take;
  logic         header_take;
  logic         load_s1;
  logic         load_plan;
  logic         walk_step;
  logic         line_finish;
  logic         need0;
  logic         need1;
  logic         have0;
  logic         have1;
  logic [31:0]  pair0;
  logic [31:0]  pair1;
  logic [31:0]  codes0;
  logic [31:0]  codes1;
  logic         pipeline_empty;

  assign side_ctx = desc;
  assign side_fill_side = fill_side;
  assign grid_side = fill_side;
  assign busy = (state != IDLE);

  // SYMBOL START AND REALIGNMENT
  assign tag_diff = re_tdata[7:0] - alloc_desc.slot_tag;
  assign re_match = (tag_diff == 8'd0) && (re_tdata[11:8] == alloc_desc.symbol);
  assign re_ahead = (tag_diff != 8'd0 && !tag_diff[7])
                 || (tag_diff == 8'd0 && re_tdata[11:8] > alloc_desc.symbol);

  // Every symbol of which both packets are here starts, whatever run is.
  assign decide = (state == IDLE) && !re_flush && applied && alloc_valid && re_tvalid;
  assign start = decide && re_match && side_empty[fill_side];
  assign reject = decide && re_ahead;
  assign drop_re = decide && !re_match && !re_ahead;

  assign alloc_accept = start;
  assign alloc_reject = reject;
  assign header_take = start || drop_re;

  // STOP RULE
  // With run at 0 the RE stream starts a packet only for the flush, or as the partner of an
  // offered descriptor; the descriptor stream only as the partner of a waiting RE header.
  // Both fall once the beat is in the skid buffer, whose valid is a flop.
  assign re_start_one = (state == IDLE) && !re_tvalid && (re_flush || alloc_valid);
  assign header_waiting = (state == IDLE) && !re_flush && re_tvalid;

  // RE STREAM
  assign data_phase = (state == SETUP) || (state == INIT) || (state == LINES);

  always_comb begin
    if (re_flush || state == DISCARD || state == DRAIN) begin
      re_tready = 1'b1;
    end else if (state == IDLE) begin
      re_tready = header_take;
    end else if (data_phase) begin
      re_tready = !tlast_seen && (kept_count <= 2'd1);
    end else begin
      re_tready = 1'b0;
    end
  end

  assign data_take = data_phase && !re_flush && re_tvalid && re_tready;

  // Pairs leave from entry 0 and new beats append behind the kept ones.
  assign kept_count = pair_count - consumed;

  always_comb begin
    pairs_next = pairs >> (32 * consumed);
    if (data_take) begin
      pairs_next[kept_count] = re_tdata[31:0];
      pairs_next[kept_count + 2'd1] = re_tdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    pairs <= pairs_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
      tlast_seen <= 1'b0;
      re_flush <= 1'b1;
    end else begin
      if (re_flush && re_tvalid && re_tlast) begin
        re_flush <= 1'b0;
      end
      if (state == FINISH) begin
        pair_count <= '0;
      end else if (data_take) begin
        pair_count <= kept_count + 2'd2;
      end else begin
        pair_count <= kept_count;
      end
      if (start) begin
        tlast_seen <= re_tlast;
      end else if (data_take && re_tlast) begin
        tlast_seen <= 1'b1;
      end
    end
  end

  // SEQUENCE GENERATORS

  gold_sequence u_dmrs_gold (
    .clk   (clk),
    .rst   (rst),
    .load  (gold_load[0]),
    .cinit (desc.dmrs_cinit),
    .offset(2'd0),
    .step (dmrs_step),
    .word (dmrs_word),
    .ready(dmrs_ready)
  );

  gold_sequence u_csirs_gold (
    .clk   (clk),
    .rst   (rst),
    .load  (gold_load[1]),
    .cinit (desc.csirs_cinit),
    .offset(2'd0),
    .step (csirs_step),
    .word (csirs_word),
    .ready(csirs_ready)
  );

  // One PBCH DMRS sequence runs over the SSB's three PBCH symbols: the SSS symbol starts at value
  // 60, the last PBCH symbol at value 84, two bits a value.
  always_comb begin
    if (desc.ssb_kind == SSB_SSS) begin
      pbch_offset = 2'd1;
    end else if (desc.ssb_kind == SSB_PBCH && desc.pbch_last) begin
      pbch_offset = 2'd2;
    end else begin
      pbch_offset = 2'd0;
    end
  end

  gold_sequence u_pbch_gold (
    .clk   (clk),
    .rst   (rst),
    .load  (gold_load[2]),
    .cinit (desc.pbch_dmrs_cinit),
    .offset(pbch_offset),
    .step (pbch_step),
    .word (pbch_word),
    .ready(pbch_ready)
  );

  // Start and shift of the sync sequence come from flops. The shift lands a cycle after the
  // plan load, in time because the next load is at least eight cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      sync_start <= 1'b0;
      sync_shift <= 1'b0;
    end else begin
      sync_start <= start && (alloc_desc.ssb_kind == SSB_PSS || alloc_desc.ssb_kind == SSB_SSS);
      sync_shift <= load_plan && s1_seq_shift;
    end
  end

  sync_sequence u_sync (
    .clk    (clk),
    .rst    (rst),
    .start  (sync_start),
    .sss    (desc.ssb_kind == SSB_SSS),
    .cell_id(cfg.cell_id),
    .align  (cfg.ssb_start[3:0] + 4'd8),
    .ready  (sync_ready),
    .shift  (sync_shift),
    .window (sync_window)
  );

  // The PBCH DMRS of a symbol has at most 60 QPSK values, so the first 128 bits are kept
  // and consumed two bits per DMRS RE.
  assign pbch_step = (state == INIT) && pbch_ready && (pbch_loads != 3'd4);

  // DESCRIPTOR COPY
  // Loaded in every idle cycle, so the start decision does not drive 256 enables.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      desc <= alloc_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      num_rbs <= cfg.carrier_rbs;
      last_line <= 8'((({2'd0, cfg.carrier_rbs} << 1) + {2'd0, cfg.carrier_rbs} - 11'd1) >> 2);
      pdsch_end <= {1'b0, desc.pdsch_start_rb} + {1'b0, desc.pdsch_rbs};
      csirs_end <= {1'b0, desc.csirs_start_rb} + {1'b0, desc.csirs_rbs};
      for (int b = 0; b < BOUNDS; b++) begin
        bound_line[b] <= 9'(({1'b0, cfg.ssb_start} + 13'(BOUND_OFFSET[b])) >> 4);
        bound_offset[b] <= 4'(cfg.ssb_start + 12'(BOUND_OFFSET[b]));
      end
      csirs_columns <= (12'd1 << desc.csirs_k0) | (12'd2 << desc.csirs_k0);
      csirs_first_column <= 12'd1 << desc.csirs_k0;
      ptrs_column <= 12'd1 << desc.ptrs_offset;
      ptrs_rb_ref <= desc.pdsch_start_rb[1:0] + desc.ptrs_rb_offset;
      for (int i = 0; i < 16; i++) begin
        pbch_dmrs_position[i] <= (2'(i) == 2'(cfg.cell_id[1:0] + cfg.ssb_start[1:0]));
      end
      rs_pos <= {1'b0, cfg.rs_amplitude[6:0]};
      rs_neg <= 8'd0 - {1'b0, cfg.rs_amplitude[6:0]};
      sync_pos <= {1'b0, cfg.sync_amplitude[6:0]};
      sync_neg <= 8'd0 - {1'b0, cfg.sync_amplitude[6:0]};
      ssb_on <= (desc.ssb_kind != SSB_NONE);
      ssb_has_seq <= (desc.ssb_kind == SSB_PSS || desc.ssb_kind == SSB_SSS);
    end
  end

  always_ff @(posedge clk) begin
    if (window_setup) begin
      pbch_loads <= '0;
    end else if (pbch_step) begin
      pbch_window <= {pbch_word, pbch_window[127:32]};
      pbch_loads <= pbch_loads + 3'd1;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (pbch_moving[i / 16]) begin
          pbch_window[i] <= (i < 126) ? pbch_window[(i + 2) % 128] : 1'b0;
        end
      end
    end
  end

  // The window moves by one value a cycle, starting in the cycle after the plan load, which is
  // in time because the next load is at least eight cycles later. Each copy of the move flag
  // drives 16 bits of the window, to keep the count off a 128-bit shifter.
  always_ff @(posedge clk) begin
    if (rst) begin
      pbch_moves_left <= '0;
      pbch_moving <= '0;
    end else if (load_plan) begin
      pbch_moves_left <= pbch_used_count;
      pbch_moving <= {8{pbch_used_count != 3'd0}};
    end else if (pbch_moves_left != 3'd0) begin
      pbch_moves_left <= pbch_moves_left - 3'd1;
      pbch_moving <= {8{pbch_moves_left != 3'd1}};
    end
  end

  // STAGE 0 TO 1: LINE CONDITIONS
  // A line covers 16 subcarriers, so it touches two RBs in a pattern that repeats
  // every three lines (4 RBs): the line starts in RB 4 (line / 3) + line mod 3.
  assign line_wide = {1'b0, s0_line};

  always_comb begin
    for (int b = 0; b < BOUNDS; b++) begin
      for (int i = 0; i < 16; i++) begin
        bound_mask[b][i] = (line_wide > bound_line[b])
                        || (line_wide == bound_line[b] && 4'(i) >= bound_offset[b]);
      end
    end
  end

  // CSI-RS values of the two RBs: RB n takes QPSK values 2 n and 2 n + 1, so a word holds
  // 8 RBs, and the line's RBs 4 group + phase and the next lie in the word's half group[0].
  always_comb begin
    logic [15:0] group_bits;
    group_bits = csirs_word[16 * s0_group[0] +: 16];
    case (s0_phase)
      2'd1:    csirs_line_value = group_bits[11:4];
      2'd2:    csirs_line_value = group_bits[15:8];
      default: csirs_line_value = group_bits[7:0];
    endcase
  end

  assign load_s1 = (state == LINES) && s0_more && (!s1_valid || load_plan);
  assign dmrs_step = load_s1 && s0_line[0];
  assign csirs_step = load_s1 && (s0_phase == 2'd2) && s0_group[0];

  // RB conditions of the two RBs of the line
  assign rb_carrier = {s0_rb_next < num_rbs, s0_rb < num_rbs};
  assign rb_pdsch = {s0_rb_next >= desc.pdsch_start_rb && {1'b0, s0_rb_next} < pdsch_end,
                     s0_rb >= desc.pdsch_start_rb && {1'b0, s0_rb} < pdsch_end};
  assign rb_csirs = {desc.csirs_symbol && s0_rb_next >= desc.csirs_start_rb && {1'b0, s0_rb_next} < csirs_end,
                     desc.csirs_symbol && s0_rb >= desc.csirs_start_rb && {1'b0, s0_rb} < csirs_end};

  // (n - pdsch_start_rb) mod K = ptrs_rb_offset mod K, K = 4 or 2
  always_comb begin
    if (desc.ptrs_every4) begin
      rb_ptrs = {s0_rb_next[1:0] == ptrs_rb_ref, s0_rb[1:0] == ptrs_rb_ref};
    end else begin
      rb_ptrs = {s0_rb_next[0] == ptrs_rb_ref[0], s0_rb[0] == ptrs_rb_ref[0]};
    end
  end

  // RB and subcarrier j of each RE, constant for each line phase
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      re_second_rb[i] = 1'b0;
      re_csirs_column[i] = 1'b0;
      re_csirs_first[i] = 1'b0;
      re_ptrs_column[i] = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (s0_phase == 2'(p)) begin
          re_second_rb[i] = ((16 * p + i) / 12) != p;
          re_csirs_column[i] = csirs_columns[(16 * p + i) % 12];
          re_csirs_first[i] = csirs_first_column[(16 * p + i) % 12];
          re_ptrs_column[i] = ptrs_column[(16 * p + i) % 12];
        end
      end
    end
  end

  // SSB regions
  assign ssb_mask = bound_mask[B_SSB] & ~bound_mask[B_SSB_END];

  always_comb begin
    case (desc.ssb_kind)
      SSB_PBCH: pbch_mask = ssb_mask;
      SSB_SSS:  pbch_mask = ssb_mask & (~bound_mask[B_PBCH_LOW_END] | bound_mask[B_PBCH_HIGH]);
      default:  pbch_mask = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (load_s1) begin
      s1_line <= s0_line;
      for (int i = 0; i < 16; i++) begin
        s1_carrier[i] <= rb_carrier[re_second_rb[i]];
        s1_pdsch[i] <= rb_pdsch[re_second_rb[i]];
        s1_csirs[i] <= rb_csirs[re_second_rb[i]] && re_csirs_column[i];
        s1_ptrs[i] <= desc.ptrs_symbol && rb_ptrs[re_second_rb[i]] && re_ptrs_column[i];
      end
      s1_csirs_first <= re_csirs_first;
      s1_second_rb <= re_second_rb;
      s1_csirs_value <= csirs_line_value;
      s1_dmrs <= s0_line[0] ? dmrs_word[31:16] : dmrs_word[15:0];
      s1_ssb <= ssb_on ? ssb_mask : 16'd0;
      s1_seq <= ssb_has_seq ? (bound_mask[B_SEQ] & ~bound_mask[B_SEQ_END]) : 16'd0;
      s1_pbch <= pbch_mask;
      s1_pbch_dmrs <= pbch_mask & pbch_dmrs_position;
      s1_seq_shift <= ssb_has_seq && bound_mask[B_SEQ][15];
    end
  end

  // Stage 0 counters advance with every line handed to stage 1.
  always_ff @(posedge clk) begin
    if (setup) begin
      s0_line <= '0;
      s0_phase <= '0;
      s0_group <= '0;
      s0_rb <= 9'd0;
      s0_rb_next <= 9'd1;
      s0_more <= (cfg.carrier_rbs != 9'd0);
    end else if (load_s1) begin
      s0_line <= s0_line + 8'd1;
      s0_more <= (s0_line != last_line);
      if (s0_phase == 2'd2) begin
        s0_phase <= 2'd0;
        s0_group <= s0_group + 2'd1;
        s0_rb <= s0_rb + 9'd2;
        s0_rb_next <= s0_rb_next + 9'd2;
      end else begin
        s0_phase <= s0_phase + 2'd1;
        s0_rb <= s0_rb + 9'd1;
        s0_rb_next <= s0_rb_next + 9'd1;
      end
    end
  end

  // STAGE 1 TO 2: RE CLASSIFICATION
  // PBCH DMRS REs sit at slot s (RE 4 s + phase) of the line; the PBCH part of a
  // line is contiguous, so each used slot takes the next value in order.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pbch_slot_used[s] = |s1_pbch_dmrs[4 * s +: 4];
    end
    pbch_slot_index[0] = 2'd0;
    pbch_slot_index[1] = 2'(pbch_slot_used[0]);
    pbch_slot_index[2] = 2'(pbch_slot_used[0]) + 2'(pbch_slot_used[1]);
    pbch_slot_index[3] = 2'(pbch_slot_used[0]) + 2'(pbch_slot_used[1]) + 2'(pbch_slot_used[2]);
    pbch_used_count = 3'(pbch_slot_used[0]) + 3'(pbch_slot_used[1])
                    + 3'(pbch_slot_used[2]) + 3'(pbch_slot_used[3]);
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic       second;
      logic [1:0] dmrs_bits;
      logic [3:0] csirs_rb_bits;
      logic [1:0] csirs_bits;

      second = s1_second_rb[i];
      dmrs_bits = s1_dmrs[2 * (i / 2) +: 2];
      csirs_rb_bits = second ? s1_csirs_value[7:4] : s1_csirs_value[3:0];
      csirs_bits = s1_csirs_first[i] ? csirs_rb_bits[1:0] : csirs_rb_bits[3:2];
      next_src0[i] = SRC_ZERO;
      next_src1[i] = SRC_ZERO;
      next_value0[i] = 2'd0;
      next_value1[i] = 2'd0;

      if (!s1_carrier[i]) begin
        // beyond the carrier
      end else if (s1_ssb[i]) begin
        if (s1_seq[i]) begin
          next_src0[i] = SRC_SYNC;
          next_value0[i] = {1'b0, sync_window[i]};
        end else if (s1_pbch[i]) begin
          if (s1_pbch_dmrs[i]) begin
            next_src0[i] = SRC_QPSK;
            next_value0[i] = pbch_window[2 * pbch_slot_index[i / 4] +: 2];
          end else begin
            next_src0[i] = SRC_PAIR;
          end
        end
      end else if (s1_csirs[i]) begin
        next_src0[i] = SRC_QPSK;
        next_src1[i] = SRC_QPSK;
        next_value0[i] = csirs_bits;
        next_value1[i] = s1_csirs_first[i] ? csirs_bits : ~csirs_bits;
      end else if (s1_pdsch[i]) begin
        if (desc.dmrs_symbol) begin
          if (i % 2 == 0) begin
            next_src0[i] = SRC_QPSK;
            next_src1[i] = SRC_QPSK;
            next_value0[i] = dmrs_bits;
            next_value1[i] = (i % 4 == 2) ? ~dmrs_bits : dmrs_bits;
          end
        end else if (s1_ptrs[i]) begin
          next_src0[i] = SRC_QPSK;
          next_value0[i] = dmrs_bits;
        end else begin
          next_src0[i] = SRC_PAIR;
          next_src1[i] = SRC_PAIR;
        end
      end
    end
  end

  assign load_plan = s1_valid && (!plan_valid || line_finish);

  always_ff @(posedge clk) begin
    if (load_plan) begin
      plan_line <= s1_line;
      plan_src0 <= next_src0;
      plan_src1 <= next_src1;
      plan_value0 <= next_value0;
      plan_value1 <= next_value1;
    end else if (walk_step) begin
      plan_src0 <= {4'd0, plan_src0[15:2]};
      plan_src1 <= {4'd0, plan_src1[15:2]};
      plan_value0 <= {4'd0, plan_value0[15:2]};
      plan_value1 <= {4'd0, plan_value1[15:2]};
    end
  end

  // ==========================================================================
  // STAGE 2: LINE WALK, TWO REs A CYCLE
  // ==========================================================================
  function automatic logic [15:0] re_code(input logic [1:0]  source,
                                          input logic [1:0]  value,
                                          input logic [15:0] data,
                                          input logic        data_ok,
                                          input logic [7:0]  rs_p,
                                          input logic [7:0]  rs_n,
                                          input logic [7:0]  sync_p,
                                          input logic [7:0]  sync_n);
    case (source)
      SRC_PAIR: return data_ok ? data : 16'd0;
      SRC_QPSK: return {value[0] ? rs_n : rs_p, value[1] ? rs_n : rs_p};
      SRC_SYNC: return {value[0] ? sync_n : sync_p, 8'd0};
      default:  return 16'd0;
    endcase
  endfunction

  assign need0 = (plan_src0[0] == SRC_PAIR);
  assign need1 = (plan_src0[1] == SRC_PAIR);
  assign have0 = (pair_count != 2'd0);
  assign have1 = need0 ? (pair_count >= 2'd2) : (pair_count != 2'd0);
  assign pair0 = pairs[0];
  assign pair1 = need0 ? pairs[1] : pairs[0];

  // Once the packet has ended, missing REs are taken as 0 rather than waited for.
  assign walk_step = plan_valid && ((!need0 || have0) && (!need1 || have1) || tlast_seen);
  assign line_finish = walk_step && (walk_count == 3'd7);

  always_comb begin
    if (!walk_step) begin
      consumed = 2'd0;
    end else if (need0 && need1) begin
      consumed = (pair_count >= 2'd2) ? 2'd2 : pair_count;
    end else if (need0 || need1) begin
      consumed = (pair_count != 2'd0) ? 2'd1 : 2'd0;
    end else begin
      consumed = 2'd0;
    end
  end

  assign codes0 = {re_code(plan_src1[0], plan_value1[0], pair0[31:16], have0, rs_pos, rs_neg, sync_pos, sync_neg),
                   re_code(plan_src0[0], plan_value0[0], pair0[15:0], have0, rs_pos, rs_neg, sync_pos, sync_neg)};
  assign codes1 = {re_code(plan_src1[1], plan_value1[1], pair1[31:16], have1, rs_pos, rs_neg, sync_pos, sync_neg),
                   re_code(plan_src0[1], plan_value0[1], pair1[15:0], have1, rs_pos, rs_neg, sync_pos, sync_neg)};

  // Two REs enter at the top, so after eight steps RE i sits in bits 16 i + 15 : 16 i.
  always_ff @(posedge clk) begin
    if (walk_step) begin
      grid_data0 <= {codes1[15:0], codes0[15:0], grid_data0[255:32]};
      grid_data1 <= {codes1[31:16], codes0[31:16], grid_data1[255:32]};
    end
  end

  assign pipeline_empty = !s0_more && !s1_valid && !plan_valid && !grid_we;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      plan_valid <= 1'b0;
      walk_count <= '0;
      grid_we <= 1'b0;
      starved <= 1'b0;
    end else begin
      if (load_s1) begin
        s1_valid <= 1'b1;
      end else if (load_plan) begin
        s1_valid <= 1'b0;
      end
      if (load_plan) begin
        plan_valid <= 1'b1;
      end else if (line_finish) begin
        plan_valid <= 1'b0;
      end
      if (walk_step) begin
        walk_count <= walk_count + 3'd1;
      end
      grid_we <= line_finish;
      if (setup) begin
        starved <= 1'b0;
      end else if (walk_step && ((need0 && !have0) || (need1 && !have1))) begin
        starved <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_finish) begin
      grid_line <= plan_line;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      setup <= 1'b0;
      window_setup <= 1'b0;
      gold_load <= '0;
      fill_side <= 1'b0;
      side_fill_done <= 1'b0;
      realign <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      setup <= start;
      window_setup <= start;
      gold_load <= {3{start}};
      side_fill_done <= 1'b0;
      realign <= reject || drop_re;
      stream_error <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end else if (drop_re && !re_tlast) begin
            state <= DISCARD;
          end
        end
        DISCARD: begin
          if (re_tvalid && re_tlast) begin
            state <= IDLE;
          end
        end
        SETUP: begin
          state <= INIT;
        end
        INIT: begin
          if (dmrs_ready && csirs_ready && pbch_ready && pbch_loads == 3'd4 && sync_ready) begin
            state <= LINES;
          end
        end
        LINES: begin
          if (pipeline_empty) begin
            state <= FINISH;
            side_fill_done <= 1'b1;
          end
        end
        FINISH: begin
          fill_side <= !fill_side;
          // A packet longer than its D REs leaves a whole beat or more unread.
          stream_error <= starved || !tlast_seen || (pair_count >= 2'd2);
          state <= tlast_seen ? IDLE : DRAIN;
        end
        DRAIN: begin
          if (re_tvalid && re_tlast) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
