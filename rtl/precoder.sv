// Precodes a full grid side onto both antenna ports and fills an empty sample-buffer side.
module precoder
  import ofdm_pkg::*;
  import buffer_layout_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  carrier_cfg_t      cfg,

  // weight beats from the descriptor demux
  input  logic [127:0]      weight_data,
  input  logic              weight_is_phase,
  input  logic              weight_last,
  input  logic              weight_valid,
  output logic              weight_ready,

  // grid read port and side handshake
  output logic              rd_en,
  output logic              rd_side,
  output logic [7:0]        rd_line,
  input  logic [255:0]      rd_data0,
  input  logic [255:0]      rd_data1,
  input  logic [1:0]        side_full,
  input  alloc_desc_t [1:0] side_ctx,
  output logic              side_release,
  output logic              side_release_side,

  // sample buffer read-write port and side handshake
  output logic              buf_en,
  output logic              buf_we,
  output logic              buf_side,
  output logic              buf_bank,
  output logic [7:0]        buf_address,
  output logic [255:0]      buf_wdata0,
  output logic [255:0]      buf_wdata1,
  input  logic [255:0]      buf_rdata0,         // cycle after a read
  input  logic [255:0]      buf_rdata1,
  input  logic [1:0][1:0]   buf_side_state,
  output logic              buf_fill_done,
  output logic              buf_fill_side,
  output symbol_ctx_t       buf_ctx,

  // status
  output logic              saturated,          // a fold or a port sample was clipped
  output logic              stream_error        // a descriptor packet ended before its P weight beats
);

  localparam logic [1:0] BUFFER_EMPTY = 2'd0;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_SSB  = 2'd1;
  localparam logic [1:0] SOURCE_CSI  = 2'd2;
  localparam logic [1:0] SOURCE_PRG  = 2'd3;

  // Multiplier tags: SSB weights 0 to 3, identity 4, PRG weights 5 to 8.
  localparam logic [3:0] TAG_IDENTITY = 4'd4;
  localparam logic [3:0] TAG_PRG      = 4'd5;
  localparam logic [3:0] TAG_PRG_LAST = 4'd8;

  typedef enum logic [2:0] {
    SETUP_PHASE,
    SETUP_FOLD,
    WAIT_SIDES,
    LOAD,
    WALK
  } state_t;

  state_t state;
  logic   draining;                             // last bin still in the pipeline
  logic   finish;
  logic   grid_side;
  logic   buffer_side;
  logic   walk_go;
  logic   walk_last;

  // WEIGHT FIFO
  logic [127:0] head_data;
  logic         head_is_phase;
  logic         head_last;
  logic         head_valid;
  logic         head_pop;

  weight_fifo u_weight_fifo (
    .clk         (clk),
    .rst         (rst),
    .in_data     (weight_data),
    .in_is_phase (weight_is_phase),
    .in_last     (weight_last),
    .in_valid    (weight_valid),
    .in_ready    (weight_ready),
    .out_data    (head_data),
    .out_is_phase(head_is_phase),
    .out_last    (head_last),
    .out_valid   (head_valid),
    .out_pop     (head_pop)
  );

  // CARRIER GEOMETRY
  // The carrier settings are static while running, so these are simply registered.
  logic [11:0] half_width;                      // K / 2
  logic [12:0] carrier_width;                   // K
  logic [12:0] fft_points;
  logic [11:0] fft_mask;

  always_ff @(posedge clk) begin
    half_width <= 12'({cfg.carrier_rbs, 2'b00} + {1'b0, cfg.carrier_rbs, 1'b0});
    carrier_width <= {half_width, 1'b0};
    fft_points <= 13'd512 << cfg.fft_size;
    fft_mask <= 12'(fft_points - 13'd1);
  end

  // SYMBOL SEQUENCE
  logic [2:0] setup_index;
  logic       next_full;
  logic       sides_ready;

  assign sides_ready = !draining && side_full[grid_side] && (buf_side_state[buffer_side] == BUFFER_EMPTY);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SETUP_PHASE;
      setup_index <= '0;
    end else begin
      case (state)
        SETUP_PHASE: begin
          setup_index <= '0;
          if (head_valid && head_is_phase) begin
            state <= SETUP_FOLD;
          end
        end
        SETUP_FOLD: begin
          setup_index <= setup_index + 3'd1;
          if (setup_index == 3'd4) begin
            state <= WAIT_SIDES;
          end
        end
        WAIT_SIDES: begin
          if (next_full && sides_ready) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= WALK;
        end
        WALK: begin
          if (walk_go && walk_last) begin
            state <= SETUP_PHASE;
          end
        end
        default: begin
          state <= SETUP_PHASE;
        end
      endcase
    end
  end

  // PHASE FOLDING
  // Every weight set is folded with the phase on one multiplier: the SSB weights
  // and the identity once per symbol, then each PRG ahead of its first bin.
  logic [31:0] phase;
  logic [31:0] ssb_folded [4];
  logic [31:0] identity_folded;
  logic [31:0] next_weights [4];
  logic [31:0] current_weights [4];
  logic        prg_in_flight;
  logic        prg_issuing;
  logic [1:0]  prg_index;
  logic [8:0]  prgs_taken;
  logic [8:0]  prg_total;
  logic        prg_allowed;
  logic        start_prg;
  logic        empty_prg;
  logic        zero_pending;                    // zero weights due, a cycle after empty_prg
  logic        packet_ended;                    // the beat last taken ended its packet
  logic        first_zeroed;                    // PRG 0 zeroed before the descriptor was latched
  logic        take_next;

  logic        fold_valid;
  logic [3:0]  fold_tag;
  logic [31:0] fold_weight;
  logic        folded_valid;
  logic [3:0]  folded_tag;
  logic [31:0] folded_weight;
  logic        folded_saturated;

  // Only PRG 0 is folded before the symbol's descriptor is latched.
  assign prg_allowed = (state == WALK) ? (prgs_taken != prg_total)
                                       : ((state == WAIT_SIDES) && (prgs_taken == 9'd0));
  assign start_prg = prg_allowed && !prg_issuing && !prg_in_flight && !next_full
                  && (head_valid || packet_ended);

  // Once the packet's tlast has been taken, each PRG still due gets zero weights at once, so a
  // short packet never waits for the next packet's phase beat.
  assign empty_prg = start_prg && packet_ended;

  // Stray weight beats ahead of a phase beat are dropped.
  assign head_pop = ((state == SETUP_PHASE) && head_valid)
                 || (prg_issuing && (prg_index == 2'd3));

  always_ff @(posedge clk) begin
    if (state == SETUP_PHASE && head_valid && head_is_phase) begin
      phase <= head_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_ended <= 1'b0;
    end else if (head_pop) begin
      packet_ended <= head_last;
    end
  end

  // SHORT PACKET
  // A PRG zeroed in the walk lies within the carrier's P. PRG 0 is zeroed before the descriptor
  // is latched, so it counts in the walk's first cycle, where prg_total shows whether the carrier
  // has a PRG at all (P is 0 when CARRIER_RBS is 0).
  always_ff @(posedge clk) begin
    if (rst) begin
      first_zeroed <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      if (empty_prg && state == WAIT_SIDES) begin
        first_zeroed <= 1'b1;
      end else if (state == WALK) begin
        first_zeroed <= 1'b0;
      end
      stream_error <= (state == WALK) && (empty_prg || (first_zeroed && prg_total != 9'd0));
    end
  end

  assign fold_valid = (state == SETUP_FOLD) || prg_issuing;

  always_comb begin
    if (state == SETUP_FOLD) begin
      fold_tag = {1'b0, setup_index};
      fold_weight = (setup_index == 3'd4) ? 32'h7fff_0000 : cfg.ssb_weights[32 * setup_index[1:0] +: 32];
    end else begin
      fold_tag = TAG_PRG + {2'b00, prg_index};
      fold_weight = head_data[32 * prg_index +: 32];
    end
  end

  precoder_phase_multiplier u_phase_multiplier (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (fold_valid),
    .in_tag       (fold_tag),
    .in_weight    (fold_weight),
    .phase        (phase),
    .out_valid    (folded_valid),
    .out_tag      (folded_tag),
    .out_weight   (folded_weight),
    .out_saturated(folded_saturated)
  );

  always_ff @(posedge clk) begin
    if (folded_valid && folded_tag < TAG_IDENTITY) begin
      ssb_folded[folded_tag[1:0]] <= folded_weight;
    end
    if (folded_valid && folded_tag == TAG_IDENTITY) begin
      identity_folded <= folded_weight;
    end
    // The zero weights are written a cycle after empty_prg, which keeps its deep terms off the
    // weight registers. The walk takes a set no sooner than two cycles after next_full rises.
    zero_pending <= empty_prg;
    if (zero_pending) begin
      for (int i = 0; i < 4; i++) begin
        next_weights[i] <= '0;
      end
    end else if (folded_valid && folded_tag >= TAG_PRG) begin
      next_weights[2'(folded_tag - TAG_PRG)] <= folded_weight;
    end
    if (take_next) begin
      current_weights <= next_weights;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_full <= 1'b0;
      prg_in_flight <= 1'b0;
      prg_issuing <= 1'b0;
      prg_index <= '0;
      prgs_taken <= '0;
    end else begin
      if (state == SETUP_PHASE) begin
        prgs_taken <= '0;
      end else if (start_prg) begin
        prgs_taken <= prgs_taken + 9'd1;
      end

      if (start_prg && !empty_prg) begin
        prg_issuing <= 1'b1;
        prg_in_flight <= 1'b1;
        prg_index <= '0;
      end else if (prg_issuing) begin
        prg_index <= prg_index + 2'd1;
        if (prg_index == 2'd3) begin
          prg_issuing <= 1'b0;
        end
      end

      if (folded_valid && folded_tag == TAG_PRG_LAST) begin
        prg_in_flight <= 1'b0;
        next_full <= 1'b1;
      end else if (empty_prg) begin
        next_full <= 1'b1;
      end else if (take_next || state == SETUP_PHASE) begin
        next_full <= 1'b0;
      end
    end
  end

  // SYMBOL CONTEXT
  logic        ssb_on;
  logic [11:0] ssb_low;
  logic [12:0] ssb_high;
  logic        csi_on;
  logic [8:0]  csi_low;
  logic [9:0]  csi_high;
  logic [4:0]  csi_first;
  logic [4:0]  csi_second;
  logic [8:0]  pdsch_low;
  logic [9:0]  pdsch_high;
  logic [1:0]  prg_size;
  alloc_desc_t symbol_desc;

  assign symbol_desc = side_ctx[grid_side];

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      ssb_on <= (symbol_desc.ssb_kind != SSB_NONE);
      ssb_low <= cfg.ssb_start;
      ssb_high <= {1'b0, cfg.ssb_start} + 13'd240;
      csi_on <= symbol_desc.csirs_symbol;
      csi_low <= symbol_desc.csirs_start_rb;
      csi_high <= {1'b0, symbol_desc.csirs_start_rb} + {1'b0, symbol_desc.csirs_rbs};
      csi_first <= {1'b0, symbol_desc.csirs_k0};
      csi_second <= {1'b0, symbol_desc.csirs_k0} + 5'd1;
      pdsch_low <= symbol_desc.pdsch_start_rb;
      pdsch_high <= {1'b0, symbol_desc.pdsch_start_rb} + {1'b0, symbol_desc.pdsch_rbs};
      prg_size <= symbol_desc.prg_size;
      buf_ctx <= '{cp_long: symbol_desc.cp_long, symbol: symbol_desc.symbol, slot_tag: symbol_desc.slot_tag};
      if (symbol_desc.prg_size == 2'd0) begin
        prg_total <= 9'((10'(cfg.carrier_rbs) + 10'd1) >> 1);
      end else if (symbol_desc.prg_size == 2'd1) begin
        prg_total <= 9'((10'(cfg.carrier_rbs) + 10'd3) >> 2);
      end else begin
        prg_total <= 9'd1;
      end
    end
  end

  // BIN WALK (stage A)
  // The walk starts at the multiple of eight at or below bin N - K/2 and covers all N
  // bins. The bins before N - K/2 hold subcarriers N - 1 and below, which lie above K for
  // every legal N_RB and are zero, so every lane of every buffer word is written.
  logic [11:0] walk_bin;
  logic [11:0] walk_k;
  logic [8:0]  walk_n;
  logic [3:0]  walk_j;
  logic        walk_carrier;
  logic        walk_entry;
  logic [12:0] walk_left;
  logic [11:0] first_bin;
  logic [11:0] k_next;
  logic [8:0]  n_next;
  logic [3:0]  j_next;
  logic        boundary_next;

  assign first_bin = 12'(fft_points - {1'b0, half_width}) & fft_mask;
  assign walk_go = (state == WALK) && (!walk_entry || next_full);
  assign walk_last = (walk_left == 13'd1);

  always_comb begin
    k_next = (walk_k + 12'd1) & fft_mask;
    if (walk_k == fft_mask) begin
      j_next = '0;
      n_next = '0;
    end else if (walk_j == 4'd11) begin
      j_next = '0;
      n_next = walk_n + 9'd1;
    end else begin
      j_next = walk_j + 4'd1;
      n_next = walk_n;
    end
    case (prg_size)
      2'd0: boundary_next = (n_next[0] == 1'b0);
      2'd1: boundary_next = (n_next[1:0] == 2'd0);
      default: boundary_next = (n_next == 9'd0);
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      walk_bin <= {first_bin[11:3], 3'b000};
      walk_k <= (12'd0 - {9'd0, first_bin[2:0]}) & fft_mask;
      walk_n <= '0;
      walk_j <= '0;
      walk_carrier <= (first_bin[2:0] == 3'd0) && (carrier_width != 13'd0);
      walk_entry <= (first_bin[2:0] == 3'd0) && (carrier_width != 13'd0);
      walk_left <= fft_points;
    end else if (walk_go) begin
      walk_bin <= (walk_bin + 12'd1) & fft_mask;
      walk_k <= k_next;
      walk_n <= n_next;
      walk_j <= j_next;
      walk_carrier <= ({1'b0, k_next} < carrier_width);
      walk_entry <= ({1'b0, k_next} < carrier_width) && (j_next == 4'd0) && boundary_next;
      walk_left <= walk_left - 13'd1;
    end
  end

  // GRID READ
  logic read_capture;

  assign rd_side = grid_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      rd_en <= walk_go && walk_carrier && (walk_k[3:0] == 4'd0);
      read_capture <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_go) begin
      rd_line <= walk_k[11:4];
    end
  end

  // WEIGHT SOURCE (stage B)
  logic        b_valid;
  logic [11:0] b_k;
  logic [8:0]  b_n;
  logic [3:0]  b_j;
  logic        b_carrier;
  logic        b_entry;
  logic        b_last;
  logic [11:0] b_bin;
  logic        ssb_hit;
  logic        csi_hit;
  logic        pdsch_hit;
  logic [1:0]  b_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= walk_go;
    end
  end

  always_ff @(posedge clk) begin
    b_k <= walk_k;
    b_n <= walk_n;
    b_j <= walk_j;
    b_carrier <= walk_carrier;
    b_entry <= walk_entry;
    b_last <= walk_last;
    b_bin <= walk_bin;
  end

  assign ssb_hit = ssb_on && (b_k >= ssb_low) && ({1'b0, b_k} < ssb_high);
  assign csi_hit = csi_on && (b_n >= csi_low) && ({1'b0, b_n} < csi_high)
                && (({1'b0, b_j} == csi_first) || ({1'b0, b_j} == csi_second));
  assign pdsch_hit = (b_n >= pdsch_low) && ({1'b0, b_n} < pdsch_high);

  always_comb begin
    if (!b_carrier) begin
      b_source = SOURCE_ZERO;
    end else if (ssb_hit) begin
      b_source = SOURCE_SSB;
    end else if (csi_hit) begin
      b_source = SOURCE_CSI;
    end else if (pdsch_hit) begin
      b_source = SOURCE_PRG;
    end else begin
      b_source = SOURCE_ZERO;
    end
  end

  // LINE CAPTURE (stage C)
  logic        c_valid;
  logic [1:0]  c_source;
  logic [3:0]  c_position;
  logic        c_last;
  logic [11:0] c_bin;
  logic        c_entry;
  logic [255:0] line0;
  logic [255:0] line1;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_source <= b_source;
    c_position <= b_k[3:0];
    c_last <= b_last;
    c_bin <= b_bin;
    c_entry <= b_entry;
  end

  // The PRG entry swaps the weight sets as it leaves stage C, so the bin before
  // it still uses the old set in stage D.
  assign take_next = c_valid && c_entry;

  always_ff @(posedge clk) begin
    if (read_capture) begin
      line0 <= rd_data0;
      line1 <= rd_data1;
    end
  end

  // RE AND WEIGHT SELECT (stage D)
  logic        d_valid;
  logic [1:0]  d_source;
  logic [3:0]  d_position;
  logic        d_last;
  logic [11:0] d_bin;
  logic [31:0] d_weights [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_source <= c_source;
    d_position <= c_position;
    d_last <= c_last;
    d_bin <= c_bin;
  end

  always_comb begin
    case (d_source)
      SOURCE_SSB: begin
        d_weights = ssb_folded;
      end
      SOURCE_CSI: begin
        d_weights[0] = identity_folded;
        d_weights[1] = '0;
        d_weights[2] = '0;
        d_weights[3] = identity_folded;
      end
      SOURCE_PRG: begin
        d_weights = current_weights;
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          d_weights[i] = '0;
        end
      end
    endcase
  end

  // MULTIPLY INPUTS (stage E, registered inside the combiners)
  logic        e_valid;
  logic        e_last;
  logic [11:0] e_bin;
  logic [15:0] d_code0;
  logic [15:0] d_code1;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_last <= d_last;
    e_bin <= d_bin;
  end

  // Bins without weights take zero codes, so lines never read stay out of the products.
  assign d_code0 = (d_source == SOURCE_ZERO) ? 16'd0 : line0[16 * d_position +: 16];
  assign d_code1 = (d_source == SOURCE_ZERO) ? 16'd0 : line1[16 * d_position +: 16];

  logic [31:0] sample0;
  logic [31:0] sample1;
  logic        sample0_saturated;
  logic        sample1_saturated;
  logic [2:0]  tail_valid;

  precoder_port_combiner u_port0 (
    .clk         (clk),
    .weight0     (d_weights[0]),
    .weight1     (d_weights[1]),
    .code0       (d_code0),
    .code1       (d_code1),
    .scaled_valid(tail_valid[1]),
    .sample      (sample0),
    .saturated   (sample0_saturated)
  );

  precoder_port_combiner u_port1 (
    .clk         (clk),
    .weight0     (d_weights[2]),
    .weight1     (d_weights[3]),
    .code0       (d_code0),
    .code1       (d_code1),
    .scaled_valid(tail_valid[1]),
    .sample      (sample1),
    .saturated   (sample1_saturated)
  );

  // Each flag is registered with its stage's result and counts only for a valid one.
  assign saturated = folded_saturated || sample0_saturated || sample1_saturated;

  // FILL PLACEMENT
  // Bit 0 of a bin is the top lane bit of the fill layout, so the two bins of a pair share
  // bank, address and the two low lane bits.
  layout_t    fill_form;
  logic       e_bank;
  logic [7:0] e_address;
  logic [2:0] e_lane;

  assign fill_form = layout(cfg.fft_size, 3'd0);
  assign e_bank = position_bank(fill_form, e_bin);
  assign e_address = position_address(fill_form, e_bin);
  assign e_lane = position_lane(fill_form, e_bin);

  // COMBINER DELAY (stages F to H)
  logic [2:0] tail_last;
  logic [2:0] tail_odd;
  logic [2:0] tail_bank;
  logic [7:0] tail_address [3];
  logic [1:0] tail_lane [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= '0;
    end else begin
      tail_valid <= {tail_valid[1:0], e_valid};
    end
  end

  always_ff @(posedge clk) begin
    tail_last <= {tail_last[1:0], e_last};
    tail_odd <= {tail_odd[1:0], e_lane[2]};
    tail_bank <= {tail_bank[1:0], e_bank};
    tail_address[0] <= e_address;
    tail_address[1] <= tail_address[0];
    tail_address[2] <= tail_address[1];
    tail_lane[0] <= e_lane[1:0];
    tail_lane[1] <= tail_lane[0];
    tail_lane[2] <= tail_lane[1];
  end

  // PAIR READ (stage F)
  // The read leaves stage F with the pair's first bin, so the word is on the bank output
  // while that bin is in stage H and registered as the second bin arrives.
  logic         read_request;
  logic [255:0] read_word0;
  logic [255:0] read_word1;

  assign read_request = tail_valid[0] && !tail_odd[0];

  always_ff @(posedge clk) begin
    read_word0 <= buf_rdata0;
    read_word1 <= buf_rdata1;
  end

  // WORD MERGE (stage H)
  logic        h_valid;
  logic        h_last;
  logic        h_odd;
  logic        h_bank;
  logic [7:0]  h_address;
  logic [1:0]  h_lane;
  logic        write_request;
  logic [31:0] first_sample0;
  logic [31:0] first_sample1;

  assign h_valid = tail_valid[2];
  assign h_last = tail_last[2];
  assign h_odd = tail_odd[2];
  assign h_bank = tail_bank[2];
  assign h_address = tail_address[2];
  assign h_lane = tail_lane[2];
  assign write_request = h_valid && h_odd;

  always_ff @(posedge clk) begin
    if (h_valid && !h_odd) begin
      first_sample0 <= sample0;
      first_sample1 <= sample1;
    end
  end

  // Each lane is written through a constant slice. A variable part-select here becomes a shift
  // with a negative offset in the generic netlist that the mutant runs simulate, and Verilator
  // 5.046 reads that offset as zero.
  always_ff @(posedge clk) begin
    if (write_request) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (3'(lane) == {1'b0, h_lane}) begin
          buf_wdata0[32 * lane +: 32] <= first_sample0;
          buf_wdata1[32 * lane +: 32] <= first_sample1;
        end else if (3'(lane) == {1'b1, h_lane}) begin
          buf_wdata0[32 * lane +: 32] <= sample0;
          buf_wdata1[32 * lane +: 32] <= sample1;
        end else begin
          buf_wdata0[32 * lane +: 32] <= read_word0[32 * lane +: 32];
          buf_wdata1[32 * lane +: 32] <= read_word1[32 * lane +: 32];
        end
      end
    end
  end

  // BUFFER PORT
  // The walk stalls only at PRG entries, which fall on even bins, so a pair never splits.
  // After a one-cycle stall the next pair's read meets this pair's write. The read goes
  // first and the write follows a cycle later, which is free because reads are at least two
  // cycles apart.
  logic       write_waiting;
  logic       waiting_bank;
  logic [7:0] waiting_address;
  logic       waiting_last;
  logic       write_issue;
  logic       write_last;

  assign write_issue = !read_request && (write_request || write_waiting);
  assign write_last = write_waiting ? waiting_last : h_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_en <= 1'b0;
      buf_we <= 1'b0;
      write_waiting <= 1'b0;
    end else begin
      buf_en <= read_request || write_issue;
      buf_we <= write_issue;
      write_waiting <= read_request && write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      buf_bank <= tail_bank[0];
      buf_address <= tail_address[0];
    end else if (write_waiting) begin
      buf_bank <= waiting_bank;
      buf_address <= waiting_address;
    end else if (write_request) begin
      buf_bank <= h_bank;
      buf_address <= h_address;
    end
    if (write_request) begin
      waiting_bank <= h_bank;
      waiting_address <= h_address;
      waiting_last <= h_last;
    end
  end

  // SYMBOL END
  assign buf_side = buffer_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      buf_fill_done <= 1'b0;
      side_release <= 1'b0;
      draining <= 1'b0;
      grid_side <= 1'b0;
      buffer_side <= 1'b0;
    end else begin
      finish <= write_issue && write_last;
      buf_fill_done <= finish;
      side_release <= finish;
      if (walk_go && walk_last) begin
        draining <= 1'b1;
      end else if (finish) begin
        draining <= 1'b0;
      end
      if (finish) begin
        grid_side <= ~grid_side;
        buffer_side <= ~buffer_side;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_fill_side <= 1'b0;
      side_release_side <= 1'b0;
    end else if (finish) begin
      buf_fill_side <= buffer_side;
      side_release_side <= grid_side;
    end
  end

  // ASSERTIONS
  // The registers and nets below feed the assertions only.
  logic       buffer_read;
  logic [2:0] checked_cycles;

  assign buffer_read = buf_en && !buf_we;

  // A check that reads k cycles back waits until k cycles have passed since rst, because a reset
  // clears the read pipeline and a sample taken before it has no write to follow.
  always_ff @(posedge clk) begin
    if (rst) begin
      checked_cycles <= '0;
    end else if (checked_cycles != 3'd4) begin
      checked_cycles <= checked_cycles + 3'd1;
    end
  end

  // The two bins of a pair leave the combiners back to back
  a_pair_together: assert property (@(posedge clk) disable iff (rst)
    (checked_cycles >= 3'd1 && h_valid && h_odd) |-> $past(h_valid && !h_odd));

  // A deferred write never meets a second access
  a_one_access: assert property (@(posedge clk) disable iff (rst)
    write_waiting |-> !(read_request || write_request));

  // Every read is written back to its word three cycles later, or four behind a read
  a_write_back: assert property (@(posedge clk) disable iff (rst)
    (checked_cycles >= 3'd3 && $past(buffer_read, 3) && !buffer_read) |->
      (buf_en && buf_we && {buf_bank, buf_address} == $past({buf_bank, buf_address}, 3)));
  a_write_back_late: assert property (@(posedge clk) disable iff (rst)
    (checked_cycles >= 3'd4 && $past(buffer_read, 4) && $past(buffer_read, 1)) |->
      (buf_en && buf_we && {buf_bank, buf_address} == $past({buf_bank, buf_address}, 4)));

  // No word is read again before its write has landed
  for (genvar k = 1; k <= 4; k++) begin : gen_pending
    a_no_pending_read: assert property (@(posedge clk) disable iff (rst)
      (checked_cycles >= 3'(k) && buffer_read) |->
        !($past(buffer_read, k) && $past({buf_side, buf_bank, buf_address}, k) == {buf_side, buf_bank, buf_address}));
  end

endmodule
