// Shared types, field layouts and index functions of the Dunstable-OFDM datapath.
package ofdm_pkg;

  // SIZES
  localparam int MAX_LOG2N = 12;
  localparam int MAX_N = 4096;
  localparam int LINE_RES = 16;                 // RE codes per grid line
  localparam int WORD_SAMPLES = 8;              // samples per buffer word
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_BITS = 256;

  // CARRIER SETTINGS
  // Loaded into the core and sample copies by an apply; stable while running.
  typedef struct packed {
    logic [1:0]  fft_size;                      // log2(N) - 9: 512, 1024, 2048, 4096
    logic [2:0]  rate_log2;                     // log2(R), 1 to 6
    logic [8:0]  carrier_rbs;                   // N_RB, K = 12 * N_RB < N
    logic [11:0] cp_length;                     // normal cyclic prefix, samples
    logic [11:0] cp_length_long;                // first symbol of each half subframe
    logic [11:0] pass_shift;                    // 2 bits per pass, pass 0 in bits 1:0
    logic [7:0]  rs_amplitude;                  // QPSK reference-signal I and Q magnitude
    logic [7:0]  sync_amplitude;                // PSS and SSS BPSK magnitude
    logic [11:0] ssb_start;                     // carrier subcarrier of SSB subcarrier 0
    logic [9:0]  cell_id;                       // N_ID_cell, 0 to 1007
    logic [127:0] ssb_weights;                  // w00, w01, w10, w11 as {I, Q}, w00 in bits 31:0
  } carrier_cfg_t;

  localparam carrier_cfg_t CARRIER_DEFAULTS = '{
    fft_size:       2'd3,
    rate_log2:      3'd1,
    carrier_rbs:    9'd264,
    cp_length:      12'd288,
    cp_length_long: 12'd416,
    pass_shift:     12'b01_01_01_10_10_10,
    rs_amplitude:   8'd91,
    sync_amplitude: 8'd127,
    ssb_start:      12'd0,
    cell_id:        10'd0,
    ssb_weights:    {32'h7fff_0000, 32'h0000_0000, 32'h0000_0000, 32'h7fff_0000}
  };

  // ALLOCATION DESCRIPTOR
  // Two 128-bit beats, beat 0 in bits 127:0.
  typedef struct packed {
    logic [64:0]  reserved1;                    // beat 1, bits 127:63
    logic [30:0]  pbch_dmrs_cinit;              // beat 1, bits 62:32
    logic         reserved1b;                   // beat 1, bit 31
    logic [30:0]  csirs_cinit;                  // beat 1, bits 30:0
    logic [28:0]  reserved0;                    // beat 0, bits 127:99
    logic         pbch_last;                    // bit 98, with ssb_kind 2: the SSB's last PBCH symbol
    logic [1:0]   ptrs_rb_offset;               // bits 97:96, PTRS RB offset among the PDSCH RBs
    logic [30:0]  dmrs_cinit;                   // bits 95:65
    logic [3:0]   csirs_k0;                     // bits 64:61
    logic [8:0]   csirs_rbs;                    // bits 60:52
    logic [8:0]   csirs_start_rb;               // bits 51:43
    logic [8:0]   pdsch_rbs;                    // bits 42:34
    logic [8:0]   pdsch_start_rb;               // bits 33:25
    logic [3:0]   ptrs_offset;                  // bits 24:21, subcarrier within the RB
    logic         ptrs_every4;                  // bit 20, PTRS every 4 RBs, else every 2
    logic [1:0]   prg_size;                     // bits 19:18, 0: 2 RBs, 1: 4 RBs, 2: wideband
    logic [1:0]   ssb_kind;                     // bits 17:16, 0 none, 1 PSS, 2 PBCH, 3 SSS
    logic         csirs_symbol;                 // bit 15
    logic         ptrs_symbol;                  // bit 14
    logic         dmrs_symbol;                  // bit 13
    logic         cp_long;                      // bit 12
    logic [3:0]   symbol;                       // bits 11:8
    logic [7:0]   slot_tag;                     // bits 7:0
  } alloc_desc_t;

  localparam logic [1:0] SSB_NONE = 2'd0;
  localparam logic [1:0] SSB_PSS  = 2'd1;
  localparam logic [1:0] SSB_PBCH = 2'd2;
  localparam logic [1:0] SSB_SSS  = 2'd3;

  // Context that travels with a buffer side to the CP inserter.
  typedef struct packed {
    logic        cp_long;
    logic [3:0]  symbol;
    logic [7:0]  slot_tag;
  } symbol_ctx_t;

  // FORMATS
  // RE code: {I[7:0], Q[7:0]}. Complex sample, weight and phase: {I[15:0], Q[15:0]}.
  function automatic int n_points(input logic [1:0] fft_size);
    return 512 << fft_size;
  endfunction

  // OUTPUT ORDER
  // The in-place decimation-in-frequency transform leaves time sample t at this
  // position. Radix-4 passes take base-4 digits from the top, a final radix-2
  // pass (512 and 2,048 points) the lowest bit.
  function automatic logic [11:0] time_to_position(input logic [11:0] t, input logic [1:0] fft_size);
    case (fft_size)
      2'd0: return {3'b000, t[1:0], t[3:2], t[5:4], t[7:6], t[8]};
      2'd1: return {2'b00, t[1:0], t[3:2], t[5:4], t[7:6], t[9:8]};
      2'd2: return {1'b0, t[1:0], t[3:2], t[5:4], t[7:6], t[9:8], t[10]};
      default: return {t[1:0], t[3:2], t[5:4], t[7:6], t[9:8], t[11:10]};
    endcase
  endfunction

endpackage
