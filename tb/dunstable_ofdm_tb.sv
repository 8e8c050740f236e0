`timescale 1ns / 1ps

/* verilator lint_off ZERODLY */
module dunstable_ofdm_tb;

  // SIZES
  localparam int CFG_MAX = 256;
  localparam int DESC_MAX = 16384;
  localparam int RE_MAX = 65536;
  localparam int OUT_MAX = 131072;
  localparam int SYMBOL_MAX = 64;
  localparam int SHOW_MAX = 12;                 // errors printed in full, unless +show_errors= says

  // CLOCK PERIODS, NS
  localparam real SAMPLE_PERIOD = 2.03451;
  localparam real RING_PERIOD = 10.0;
  localparam real TEST_PERIOD = 10.0;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_REVISION = 16'h0003;
  localparam logic [15:0] REG_FFT = 16'h0004;
  localparam logic [15:0] REG_CARRIER_RBS = 16'h0005;
  localparam logic [15:0] REG_CP_LEN = 16'h0006;
  localparam logic [15:0] REG_CP_LONG = 16'h0007;
  localparam logic [15:0] REG_SCALE = 16'h0008;
  localparam logic [15:0] REG_AMPLITUDE = 16'h0009;
  localparam logic [15:0] REG_SSB_START = 16'h000A;
  localparam logic [15:0] REG_CELL_ID = 16'h000B;
  localparam logic [15:0] REG_IFFT_CYCLES = 16'h000C;
  localparam logic [15:0] REG_SSB_W = 16'h0010;
  localparam logic [15:0] ID_VALUE = 16'h0FD1;
  localparam logic [15:0] REVISION_VALUE = 16'h0300;

  localparam logic [15:0] CONTROL_RUN = 16'h0001;
  localparam logic [15:0] CONTROL_APPLY = 16'h0002;
  localparam logic [15:0] CONTROL_CLEAR = 16'h0004;

  localparam int APPLY_BUSY = 0;
  localparam int APPLY_REFUSED = 1;
  localparam int CORE_APPLY_NEEDED = 2;
  localparam int SAMPLE_APPLY_NEEDED = 3;
  localparam int CORE_IDLE = 4;
  localparam int UNDERFLOW = 5;
  localparam int SATURATED = 6;
  localparam int REALIGNED = 7;
  localparam int STREAM_ERROR = 8;

  localparam int IFFT_CYCLES_LIMIT = 12400;

  // THREE-CYCLE CORE RESETS
  // Beat of the filling symbol's descriptor packet, then core edges from its take to the fall
  localparam int SHORT_START_BEAT = 12;
  localparam int SHORT_START_DELAY = 41;
  localparam int SHORT_MIDDLE_BEAT = 93;
  localparam int SHORT_MIDDLE_DELAY = 41;
  localparam int SHORT_END_BEAT = 134;
  localparam int SHORT_END_DELAY = 1001;

  // SURPLUS WEIGHT BEATS, CORE CYCLES
  localparam int SURPLUS_HOLD = 400;            // last PRG beat held
  localparam int SURPLUS_DELAY = 149;           // surplus beat after the last PRG beat, first packet
  localparam int SURPLUS_STEP = 3;              // added for each later packet
  localparam int PACE_FROM = 8;                 // first PRG beat sent at the paced rate
  localparam int PACE_PERIOD = 25;              // one cycle more than a 2-RB PRG's bins

  // MONITOR MODES
  localparam int COMPARE = 0;                   // every sample against the next expected one
  localparam int IGNORE = 1;                    // samples counted, not compared
  localparam int SEARCH = 2;                    // next sample must open a later symbol

  // CLOCKS
  real core_period = 0.88889;
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.88889;
    #0.137;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.391;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    #2.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // A held test_clk stops low and resumes in phase.
  bit test_clk_hold = 1'b0;

  initial begin
    #6.1;
    forever begin
      #(TEST_PERIOD / 2.0);
      if (test_clk || !test_clk_hold)
        test_clk = ~test_clk;
    end
  end

  // DUT
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [63:0] re_tdata = '0;
  logic re_tvalid = 1'b0;
  logic re_tlast = 1'b0;
  wire re_tready;
  logic [127:0] desc_tdata = '0;
  logic desc_tvalid = 1'b0;
  logic desc_tlast = 1'b0;
  wire desc_tready;

  wire [31:0] tx0_data;
  wire [31:0] tx1_data;
  wire tx0_valid;
  wire tx1_valid;

  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_sample_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  dunstable_ofdm dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .re_tdata       (re_tdata),
    .re_tvalid      (re_tvalid),
    .re_tlast       (re_tlast),
    .re_tready      (re_tready),
    .desc_tdata     (desc_tdata),
    .desc_tvalid    (desc_tvalid),
    .desc_tlast     (desc_tlast),
    .desc_tready    (desc_tready),
    .sample_clk     (sample_clk),
    .sample_rst_n   (sample_rst_n),
    .tx0_data       (tx0_data),
    .tx0_valid      (tx0_valid),
    .tx1_data       (tx1_data),
    .tx1_valid      (tx1_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .occ_core_en    (occ_core_en),
    .occ_sample_en  (occ_sample_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERROR LOG
  int errors = 0;
  int show_max = SHOW_MAX;
  string test_name = "workload";
  bit checks_on = 1'b0;                         // set once the first reset has acted

  function automatic void note_error(string message);
    errors++;
    if (errors <= show_max)
      $display("%t ERROR %s", $realtime, message);
    else if (errors == show_max + 1)
      $display("%t ERROR further errors are counted only", $realtime);
  endfunction

  task automatic end_run();
    checks_on = 1'b0;
    if (errors == 0) begin
      $display("%t test %s done", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%t test %s: %0d errors", $realtime, test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // WATCHDOG
  // Every wait in the tests is bounded by this deadline, which each case load extends.
  realtime deadline = 200us;

  initial begin
    forever begin
      #1us;
      if ($realtime > deadline) begin
        note_error($sformatf("watchdog: test %s stuck", test_name));
        end_run();
      end
    end
  end

  function automatic void extend_deadline(realtime span);
    if ($realtime + span > deadline)
      deadline = $realtime + span;
  endfunction

  // CASE DATA
  logic [31:0] cfg_mem [CFG_MAX];               // {address, data}
  logic [128:0] desc_mem [DESC_MAX];            // {tlast, tdata}
  logic [64:0] re_mem [RE_MAX];
  logic [63:0] out_mem [OUT_MAX];               // {tx1_data, tx0_data}
  logic [31:0] len_mem [SYMBOL_MAX + 5];

  string case_dir = "tests/cases";
  string case_name = "";
  int cfg_count = 0;
  int desc_count = 0;
  int re_count = 0;
  int out_count = 0;
  int symbol_count = 0;
  int desc_start [SYMBOL_MAX + 1];
  int re_start [SYMBOL_MAX + 1];
  int out_start [SYMBOL_MAX + 1];
  int case_rate = 2;

  // RATE 0 plays as 1 and 7 as 6.
  function automatic int rate_of(logic [2:0] rate_field);
    if (rate_field == 3'd0)
      return 2;
    if (rate_field == 3'd7)
      return 64;
    return 1 << rate_field;
  endfunction

  function automatic int symbol_of(int position);
    for (int s = 0; s < symbol_count; s++)
      if (position < out_start[s + 1])
        return s;
    return symbol_count;
  endfunction

  function automatic int desc_symbol_of(int beat);
    for (int s = 0; s < symbol_count; s++)
      if (beat < desc_start[s + 1])
        return s;
    return symbol_count;
  endfunction

  function automatic int re_symbol_of(int beat);
    for (int s = 0; s < symbol_count; s++)
      if (beat < re_start[s + 1])
        return s;
    return symbol_count;
  endfunction

  function automatic bit is_boundary(int position);
    for (int s = 0; s <= symbol_count; s++)
      if (position == out_start[s])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_case(string name);
    string prefix;
    int symbols;
    int sample_total;
    prefix = {case_dir, "/", name};
    foreach (len_mem[i])
      len_mem[i] = '0;
    foreach (cfg_mem[i])
      cfg_mem[i] = '0;
    $readmemh({prefix, "_len.hex"}, len_mem);
    $readmemh({prefix, "_cfg.hex"}, cfg_mem);
    $readmemh({prefix, "_desc.hex"}, desc_mem);
    $readmemh({prefix, "_re.hex"}, re_mem);
    $readmemh({prefix, "_out.hex"}, out_mem);
    case_name = name;
    cfg_count = len_mem[0];
    desc_count = len_mem[1];
    re_count = len_mem[2];
    out_count = len_mem[3];
    symbol_count = len_mem[4];
    if (cfg_count > CFG_MAX || desc_count > DESC_MAX || re_count > RE_MAX || out_count > OUT_MAX
        || symbol_count > SYMBOL_MAX || symbol_count < 1) begin
      note_error($sformatf("case %s does not fit the bench (%0d cfg, %0d desc, %0d re, %0d out, %0d symbols)",
                           name, cfg_count, desc_count, re_count, out_count, symbol_count));
      end_run();
    end

    // packet bounds from tlast
    symbols = 0;
    desc_start[0] = 0;
    for (int i = 0; i < desc_count; i++)
      if (desc_mem[i][128] && symbols < SYMBOL_MAX) begin
        symbols++;
        desc_start[symbols] = i + 1;
      end
    if (symbols != symbol_count || desc_start[symbols] != desc_count)
      note_error($sformatf("case %s: %0d descriptor packets for %0d symbols", name, symbols, symbol_count));
    symbols = 0;
    re_start[0] = 0;
    for (int i = 0; i < re_count; i++)
      if (re_mem[i][64] && symbols < SYMBOL_MAX) begin
        symbols++;
        re_start[symbols] = i + 1;
      end
    if (symbols != symbol_count || re_start[symbols] != re_count)
      note_error($sformatf("case %s: %0d RE packets for %0d symbols", name, symbols, symbol_count));
    out_start[0] = 0;
    for (int s = 0; s < symbol_count; s++)
      out_start[s + 1] = out_start[s] + int'(len_mem[5 + s]);
    if (out_start[symbol_count] != out_count)
      note_error($sformatf("case %s: symbol lengths add to %0d, not %0d", name, out_start[symbol_count], out_count));

    case_rate = 2;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_mem[i][31:16] == REG_FFT)
        case_rate = rate_of(cfg_mem[i][6:4]);

    // three times the case's output time, plus the pipeline and the ring work
    sample_total = out_count * case_rate;
    extend_deadline(3.0 * sample_total * SAMPLE_PERIOD * 1ns + 150us);
    $display("%t case %s: %0d symbols, %0d samples, R %0d", $realtime, name, symbol_count, out_count, case_rate);
  endtask

  // PACKET EDITS
  // The starts of later symbols are not moved, so an edited case is played once from symbol 0.
  task automatic repeat_desc_packet(int symbol);
    int length;
    length = desc_start[symbol + 1] - desc_start[symbol];
    for (int i = desc_count - 1; i >= desc_start[symbol + 1]; i--)
      desc_mem[i + length] = desc_mem[i];
    for (int i = 0; i < length; i++)
      desc_mem[desc_start[symbol + 1] + i] = desc_mem[desc_start[symbol] + i];
    desc_count += length;
  endtask

  task automatic repeat_re_packet(int symbol);
    int length;
    length = re_start[symbol + 1] - re_start[symbol];
    for (int i = re_count - 1; i >= re_start[symbol + 1]; i--)
      re_mem[i + length] = re_mem[i];
    for (int i = 0; i < length; i++)
      re_mem[re_start[symbol + 1] + i] = re_mem[re_start[symbol] + i];
    re_count += length;
  endtask

  // One beat after the last data beat of the packet, which the block must discard.
  task automatic add_surplus_beat(int symbol, int shift);
    int last;
    last = re_start[symbol + 1] - 1 + shift;
    for (int i = re_count - 1; i > last; i--)
      re_mem[i + 1] = re_mem[i];
    re_mem[last][64] = 1'b0;
    re_mem[last + 1] = {1'b1, 64'h0123_4567_89AB_CDEF};
    re_count++;
  endtask

  // DESCRIPTOR SOURCE
  // Beats change at the falling edge; a beat counts as taken when tvalid and the tready that the rising
  // edge saw were both high.
  int desc_next = 0;                            // beat on the bus, or the next one to offer
  int desc_limit = 0;                           // beats below this index may be offered
  int desc_gap_percent = 0;
  int desc_burst = 0;                           // cycles left in a long gap
  bit desc_freeze = 1'b0;                       // hold the bus as it is
  bit desc_flush = 1'b0;                        // offer one tlast beat before the next packet
  bit desc_on_bus_flush = 1'b0;
  bit desc_reload = 1'b0;                       // replace the beat on the bus
  int desc_hold_from = DESC_MAX;                // beats from this index on must not be taken
  bit desc_ready_seen = 1'b0;
  bit desc_prev_wait = 1'b0;
  logic [128:0] desc_prev_beat = '0;

  always @(negedge core_clk) begin
    if (!desc_freeze) begin
      if (desc_tvalid && desc_ready_seen) begin
        if (desc_on_bus_flush) begin
          desc_flush = 1'b0;
          desc_on_bus_flush = 1'b0;
        end else begin
          if (desc_next >= desc_hold_from)
            note_error($sformatf("%s: descriptor beat %0d (symbol %0d) taken while run is 0", test_name, desc_next,
                                 desc_symbol_of(desc_next)));
          desc_next++;
        end
      end
      if (desc_reload || !(desc_tvalid && !desc_ready_seen)) begin
        desc_reload = 1'b0;
        desc_on_bus_flush = 1'b0;
        if (desc_burst > 0)
          desc_burst--;
        else if (desc_gap_percent > 0 && $urandom_range(999) < 5)
          desc_burst = $urandom_range(40, 4);
        if (desc_flush) begin
          desc_tvalid = 1'b1;
          desc_tlast = 1'b1;
          desc_tdata = '0;
          desc_on_bus_flush = 1'b1;
        end else if (desc_next < desc_limit && desc_burst == 0
                     && int'($urandom_range(99)) >= desc_gap_percent) begin
          {desc_tlast, desc_tdata} = desc_mem[desc_next];
          desc_tvalid = 1'b1;
        end else
          desc_tvalid = 1'b0;
      end else if (desc_prev_wait && {desc_tlast, desc_tdata} != desc_prev_beat)
        note_error("descriptor source changed a waiting beat");
    end
    desc_prev_wait = desc_tvalid && !desc_tready;
    desc_prev_beat = {desc_tlast, desc_tdata};
    desc_ready_seen = desc_tready;
  end

  // RE SOURCE
  int re_next = 0;
  int re_limit = 0;
  int re_gap_percent = 0;
  int re_burst = 0;
  bit re_freeze = 1'b0;
  bit re_flush = 1'b0;
  bit re_on_bus_flush = 1'b0;
  bit re_reload = 1'b0;
  int re_hold_from = RE_MAX;
  bit re_ready_seen = 1'b0;
  bit re_prev_wait = 1'b0;
  logic [64:0] re_prev_beat = '0;

  always @(negedge core_clk) begin
    if (!re_freeze) begin
      if (re_tvalid && re_ready_seen) begin
        if (re_on_bus_flush) begin
          re_flush = 1'b0;
          re_on_bus_flush = 1'b0;
        end else begin
          if (re_next >= re_hold_from)
            note_error($sformatf("%s: RE beat %0d (symbol %0d) taken while run is 0", test_name, re_next,
                                 re_symbol_of(re_next)));
          re_next++;
        end
      end
      if (re_reload || !(re_tvalid && !re_ready_seen)) begin
        re_reload = 1'b0;
        re_on_bus_flush = 1'b0;
        if (re_burst > 0)
          re_burst--;
        else if (re_gap_percent > 0 && $urandom_range(999) < 5)
          re_burst = $urandom_range(40, 4);
        if (re_flush) begin
          re_tvalid = 1'b1;
          re_tlast = 1'b1;
          re_tdata = '0;
          re_on_bus_flush = 1'b1;
        end else if (re_next < re_limit && re_burst == 0
                     && int'($urandom_range(99)) >= re_gap_percent) begin
          {re_tlast, re_tdata} = re_mem[re_next];
          re_tvalid = 1'b1;
        end else
          re_tvalid = 1'b0;
      end else if (re_prev_wait && {re_tlast, re_tdata} != re_prev_beat)
        note_error("RE source changed a waiting beat");
    end
    re_prev_wait = re_tvalid && !re_tready;
    re_prev_beat = {re_tlast, re_tdata};
    re_ready_seen = re_tready;
  end

  task automatic start_streams(int symbol);
    @(posedge core_clk);
    desc_next = desc_start[symbol];
    desc_limit = desc_count;
    re_next = re_start[symbol];
    re_limit = re_count;
    desc_reload = 1'b1;
    re_reload = 1'b1;
  endtask

  task automatic limit_streams(int symbol);
    @(posedge core_clk);
    desc_limit = desc_start[symbol];
    re_limit = re_start[symbol];
  endtask

  // STREAM CHECKS
  bit tready_low_required = 1'b0;

  always @(negedge core_clk)
    if (checks_on) begin
      if ($isunknown({re_tready, desc_tready}))
        note_error($sformatf("tready unknown: re %b desc %b", re_tready, desc_tready));
    end

  assert property (@(negedge core_clk) disable iff (!checks_on)
                   tready_low_required |-> !re_tready && !desc_tready)
    else note_error($sformatf("tready high during core reset: re %b desc %b", re_tready, desc_tready));

  // OUTPUT MONITOR
  int monitor_mode = COMPARE;
  int out_position = 0;                         // index of the next expected sample
  int search_from = 0;                          // first symbol that a search may find
  int resumed_symbol = -1;
  int monitor_rate = 2;
  bit strict_spacing = 1'b0;                    // a missed slot is an error
  bit segment_start = 1'b1;                     // next sample opens a new segment
  bit output_quiet = 1'b0;                      // no sample is allowed
  bit valid_low_required = 1'b0;
  bit edge_sampling = 1'b0;                     // samples taken at the rise of valid, in test mode
  longint sample_cycle = 0;
  longint last_valid_cycle = 0;
  int mismatches = 0;
  int samples_compared = 0;
  int samples_ignored = 0;

  task automatic compare_sample();
    logic [63:0] expected;
    int symbol;
    if (out_position >= out_count) begin
      mismatches++;
      note_error($sformatf("%s: sample beyond the end of case %s (%0d samples): port 0 %08h port 1 %08h",
                           test_name, case_name, out_count, tx0_data, tx1_data));
      return;
    end
    expected = out_mem[out_position];
    if ({tx1_data, tx0_data} !== expected) begin
      mismatches++;
      symbol = symbol_of(out_position);
      if (tx0_data !== expected[31:0])
        note_error($sformatf("%s: case %s sample %0d (symbol %0d, sample %0d of it) port 0: expected %08h, got %08h",
                             test_name, case_name, out_position, symbol, out_position - out_start[symbol],
                             expected[31:0], tx0_data));
      if (tx1_data !== expected[63:32])
        note_error($sformatf("%s: case %s sample %0d (symbol %0d, sample %0d of it) port 1: expected %08h, got %08h",
                             test_name, case_name, out_position, symbol, out_position - out_start[symbol],
                             expected[63:32], tx1_data));
    end
    samples_compared++;
    out_position++;
  endtask

  task automatic search_boundary();
    int found;
    found = -1;
    for (int s = search_from; s < symbol_count && found < 0; s++)
      if (out_mem[out_start[s]] === {tx1_data, tx0_data})
        found = s;
    if (found < 0) begin
      mismatches++;
      note_error($sformatf("%s: output resumed at no symbol boundary from symbol %0d on: port 0 %08h port 1 %08h",
                           test_name, search_from, tx0_data, tx1_data));
      monitor_mode = IGNORE;
      return;
    end
    resumed_symbol = found;
    $display("%t output resumed at symbol %0d", $realtime, found);
    out_position = out_start[found];
    monitor_mode = COMPARE;
    compare_sample();
  endtask

  always @(negedge sample_clk) begin
    longint gap;
    sample_cycle++;
    if (checks_on && !edge_sampling) begin
      if ($isunknown({tx0_valid, tx1_valid}))
        note_error($sformatf("tx valid unknown: %b %b", tx0_valid, tx1_valid));
      if (tx0_valid === 1'b1 && tx1_valid === 1'b1) begin
        if (!segment_start) begin
          gap = sample_cycle - last_valid_cycle;
          if (gap < monitor_rate)
            note_error($sformatf("%s: samples %0d sample clocks apart, R is %0d", test_name, gap, monitor_rate));
          else if (strict_spacing && gap != monitor_rate)
            note_error($sformatf("%s: missed sample slot before sample %0d (symbol %0d): %0d sample clocks, R is %0d",
                                 test_name, out_position, symbol_of(out_position), gap, monitor_rate));
        end
        segment_start = 1'b0;
        last_valid_cycle = sample_cycle;
        if (output_quiet)
          note_error($sformatf("%s: sample given while the streams are stalled", test_name));
        case (monitor_mode)
          COMPARE: compare_sample();
          SEARCH: search_boundary();
          default: samples_ignored++;
        endcase
      end
    end
  end

  assert property (@(negedge sample_clk) disable iff (!checks_on || test_mode) tx0_valid == tx1_valid)
    else note_error($sformatf("tx0_valid %b and tx1_valid %b differ", tx0_valid, tx1_valid));

  assert property (@(negedge sample_clk) disable iff (!checks_on || edge_sampling) tx0_valid |=> !tx0_valid)
    else note_error("tx valid high in two consecutive sample cycles");

  assert property (@(negedge sample_clk) disable iff (!checks_on)
                   valid_low_required |-> !tx0_valid && !tx1_valid)
    else note_error("tx valid high during sample reset");

  assert property (@(negedge test_clk) disable iff (!checks_on || test_mode) scan_out == '0)
    else note_error($sformatf("scan_out %03h while test_mode is 0", scan_out));

  // TEST-MODE MONITOR
  // Each output group is stamped with the clock edge that changed it. Every output comes from a flop,
  // so a change away from the expected clock's rising edge means the domain runs on another clock.
  localparam int FREE = 0;                      // not checked
  localparam int ON_TEST = 1;                   // test_clk edges only
  localparam int ON_PLL = 2;                    // the domain's own clock edges only
  localparam int STOPPED = 3;                   // no change at all

  localparam int CORE_GROUP = 0;                // re_tready, desc_tready
  localparam int SAMPLE_GROUP = 1;              // tx ports
  localparam int RING_GROUP = 2;                // ring_out ports

  realtime test_rise = -1.0;
  realtime pll_rise [3] = '{-1.0, -1.0, -1.0};
  int domain_clock [3] = '{FREE, FREE, FREE};
  int changes [3] = '{0, 0, 0};                 // distinct edges at which the group changed
  realtime change_time [3] = '{-1.0, -1.0, -1.0};
  string group_name [3] = '{"core", "sample", "ring"};
  int valid_rises = 0;
  bit chain_state = 1'b0;                       // ports may show scan chain data

  always @(posedge test_clk) test_rise = $realtime;
  always @(posedge core_clk) pll_rise[CORE_GROUP] = $realtime;
  always @(posedge sample_clk) pll_rise[SAMPLE_GROUP] = $realtime;
  always @(posedge ring_clk) pll_rise[RING_GROUP] = $realtime;

  function automatic void stamp_change(int group);
    if (!checks_on || domain_clock[group] == FREE || $realtime == change_time[group])
      return;
    change_time[group] = $realtime;
    changes[group]++;
    case (domain_clock[group])
      ON_TEST:
        if ($realtime - test_rise > 0.0005)
          note_error($sformatf("%s outputs changed %0.3f ns after the last test_clk edge", group_name[group],
                               $realtime - test_rise));
      ON_PLL:
        if ($realtime - pll_rise[group] > 0.0005)
          note_error($sformatf("%s outputs changed %0.3f ns after the last edge of their own clock",
                               group_name[group], $realtime - pll_rise[group]));
      default:
        note_error($sformatf("%s outputs changed with their clock stopped", group_name[group]));
    endcase
  endfunction

  always @(re_tready or desc_tready)
    stamp_change(CORE_GROUP);
  always @(tx0_valid or tx1_valid or tx0_data or tx1_data)
    stamp_change(SAMPLE_GROUP);
  always @(ring_out_valid or ring_out_data)
    stamp_change(RING_GROUP);

  // The data settle by the same edge as valid, and the next edge is at least a sample period away.
  always @(posedge tx0_valid)
    if (checks_on && edge_sampling && !chain_state) begin
      #0.2;
      valid_rises++;
      if (tx1_valid !== 1'b1)
        note_error("tx1_valid low at a rise of tx0_valid in test mode");
      if (output_quiet)
        note_error($sformatf("%s: sample given while the streams are stalled", test_name));
      case (monitor_mode)
        COMPARE: compare_sample();
        SEARCH: search_boundary();
        default: samples_ignored++;
      endcase
    end

  task automatic begin_output(int symbol, bit strict);
    @(posedge sample_clk);
    out_position = out_start[symbol];
    monitor_mode = COMPARE;
    monitor_rate = case_rate;
    strict_spacing = strict;
    segment_start = 1'b1;
  endtask

  task automatic wait_output(int position);
    while (out_position < position)
      @(posedge sample_clk);
  endtask

  // RING MONITOR
  logic [47:0] ring_frames [$];                 // {header, address, data}
  int ring_frame_cycles [$];                    // cycle of each frame's header
  int ring_word_count = 0;
  logic [15:0] ring_word0 = '0;
  logic [15:0] ring_word1 = '0;
  int ring_cycle = 0;
  int ring_header_cycle = 0;
  int ring_latency = -1;
  logic [3:0] ring_in_history = '0;             // ring_in_valid at this and the last three falling edges
  bit ring_mirror_hold = 1'b0;                  // around a ring reset

  // Every word, served or not, leaves the node a fixed number of cycles after it came in.
  always @(negedge ring_clk) begin
    ring_cycle++;
    ring_in_history = {ring_in_history[2:0], ring_in_valid};
    if (checks_on) begin
      if ($isunknown(ring_out_valid))
        note_error("ring_out_valid unknown");
      if (ring_latency > 0 && !ring_mirror_hold && ring_out_valid !== ring_in_history[ring_latency])
        note_error($sformatf("ring_out_valid %b, but the word %0d cycles before had valid %b", ring_out_valid,
                             ring_latency, ring_in_history[ring_latency]));
      if (ring_out_valid === 1'b1) begin
        case (ring_word_count)
          0: ring_word0 = ring_out_data;
          1: ring_word1 = ring_out_data;
          default: begin
            ring_frames.push_back({ring_word0, ring_word1, ring_out_data});
            ring_frame_cycles.push_back(ring_cycle - 2);
          end
        endcase
        ring_word_count = ring_word_count == 2 ? 0 : ring_word_count + 1;
      end else
        ring_word_count = 0;
    end
  end

  // RING MASTER
  function automatic logic [15:0] ring_header(bit done, bit write, int hops, logic [9:0] reserved);
    return {done, write, 4'(hops), reserved};
  endfunction

  // Ring inputs change 1 ns after the rising edge.
  task automatic ring_drive(bit valid, logic [15:0] data);
    @(posedge ring_clk);
    #1;
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  task automatic ring_send(logic [15:0] header, logic [15:0] address, logic [15:0] data);
    ring_drive(1, header);
    ring_header_cycle = ring_cycle + 1;
    ring_drive(1, address);
    ring_drive(1, data);
    ring_drive(0, '0);
  endtask

  task automatic ring_receive(output logic [47:0] reply, output bit ok);
    for (int i = 0; i < 30 && ring_frames.size() == 0; i++)
      @(negedge ring_clk);
    ok = ring_frames.size() != 0;
    reply = ok ? ring_frames.pop_front() : 'x;
    if (ok)
      void'(ring_frame_cycles.pop_front());
  endtask

  task automatic ring_transfer(logic [15:0] header, logic [15:0] address, logic [15:0] data,
                               output logic [47:0] reply);
    bit ok;
    int latency;
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_send(header, address, data);
    for (int i = 0; i < 30 && ring_frames.size() == 0; i++)
      @(negedge ring_clk);
    ok = ring_frames.size() != 0;
    reply = ok ? ring_frames.pop_front() : 'x;
    if (!ok) begin
      note_error($sformatf("no ring reply to frame %04h %04h %04h", header, address, data));
      return;
    end

    // one fixed latency, one cycle in and one out at most
    latency = ring_frame_cycles.pop_front() - ring_header_cycle;
    if (ring_latency < 0 && latency >= 1 && latency <= 2)
      ring_latency = latency;
    if (latency != ring_latency)
      note_error($sformatf("ring frame back %0d cycles after it went in", latency));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [15:0] data);
    logic [47:0] reply;
    ring_transfer(ring_header(0, 0, 0, '0), address, 16'h0000, reply);
    if (reply[47:16] !== {ring_header(1, 0, 0, '0), address})
      note_error($sformatf("read of %04h came back as %04h %04h", address, reply[47:32], reply[31:16]));
    data = reply[15:0];
  endtask

  task automatic ring_write(logic [15:0] address, logic [15:0] data);
    logic [47:0] reply;
    ring_transfer(ring_header(0, 1, 0, '0), address, data, reply);
    if (reply !== {ring_header(1, 1, 0, '0), address, data})
      note_error($sformatf("write of %04h to %04h came back as %04h %04h %04h", data, address,
                           reply[47:32], reply[31:16], reply[15:0]));
  endtask

  task automatic expect_register(logic [15:0] address, logic [15:0] value, string what);
    logic [15:0] data;
    ring_read(address, data);
    if (data !== value)
      note_error($sformatf("%s: register %02h reads %04h, expected %04h", what, address, data, value));
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // CONTROL
  logic [15:0] control_value = '0;
  logic [15:0] status = '0;

  task automatic set_run(bit run);
    control_value = run ? CONTROL_RUN : 16'h0000;
    ring_write(REG_CONTROL, control_value);
  endtask

  task automatic read_status();
    ring_read(REG_STATUS, status);
  endtask

  task automatic expect_status(int bit_index, bit value, string what);
    read_status();
    if (status[bit_index] !== value)
      note_error($sformatf("%s: STATUS %04h, bit %0d should be %0d", what, status, bit_index, value));
  endtask

  // Every setting goes back to its reset value first, so a case may list only what it changes.
  task automatic write_defaults();
    ring_write(REG_FFT, 16'h0013);
    ring_write(REG_CARRIER_RBS, 16'd264);
    ring_write(REG_CP_LEN, 16'd288);
    ring_write(REG_CP_LONG, 16'd416);
    ring_write(REG_SCALE, 16'h056A);
    ring_write(REG_AMPLITUDE, 16'h7F5B);
    ring_write(REG_SSB_START, 16'h0000);
    ring_write(REG_CELL_ID, 16'h0000);
    for (int i = 0; i < 8; i++)
      ring_write(REG_SSB_W + 16'(i), (i == 0 || i == 6) ? 16'h7FFF : 16'h0000);
  endtask

  // The case's own CONTROL write is left out: the tests apply and run themselves.
  task automatic configure_case();
    write_defaults();
    for (int i = 0; i < cfg_count; i++)
      if (cfg_mem[i][31:16] != REG_CONTROL)
        ring_write(cfg_mem[i][31:16], cfg_mem[i][15:0]);
  endtask

  task automatic request_apply();
    ring_write(REG_CONTROL, control_value | CONTROL_APPLY);
    read_status();
    for (int i = 0; i < 400 && status[APPLY_BUSY] !== 1'b0; i++)
      read_status();
    if (status[APPLY_BUSY] !== 1'b0)
      note_error($sformatf("apply_busy stays high: STATUS %04h", status));
  endtask

  // The STATUS read goes right behind the apply write, well inside the two synchronizer round trips
  // that an apply takes, so apply_busy must read 1.
  task automatic apply_settings();
    logic [15:0] control;
    logic [47:0] reply;
    bit ok;
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_drive(1, ring_header(0, 1, 0, '0));
    ring_drive(1, REG_CONTROL);
    ring_drive(1, control_value | CONTROL_APPLY);
    ring_drive(1, ring_header(0, 0, 0, '0));
    ring_drive(1, REG_STATUS);
    ring_drive(1, 16'h0000);
    ring_drive(0, '0);
    ring_receive(reply, ok);
    if (!ok || reply !== {ring_header(1, 1, 0, '0), REG_CONTROL, control_value | CONTROL_APPLY})
      note_error($sformatf("apply write came back as %012h", reply));
    ring_receive(reply, ok);
    if (!ok || reply[47:16] !== {ring_header(1, 0, 0, '0), REG_STATUS} || reply[APPLY_BUSY] !== 1'b1)
      note_error($sformatf("STATUS read right after an apply came back as %012h, apply_busy low", reply));
    status = reply[15:0];
    for (int i = 0; i < 400 && status[APPLY_BUSY] !== 1'b0; i++)
      read_status();
    if (status[APPLY_BUSY] !== 1'b0)
      note_error($sformatf("apply_busy stays high: STATUS %04h", status));
    if (status[APPLY_REFUSED] !== 1'b0 || status[CORE_APPLY_NEEDED] !== 1'b0 || status[SAMPLE_APPLY_NEEDED] !== 1'b0)
      note_error($sformatf("after an apply: STATUS %04h, refused or apply needed", status));
    ring_read(REG_CONTROL, control);
    if (control !== control_value)
      note_error($sformatf("after an apply: CONTROL %04h, expected %04h", control, control_value));
  endtask

  task automatic wait_core_idle();
    read_status();
    for (int i = 0; i < 20000 && status[CORE_IDLE] !== 1'b1; i++)
      read_status();
    if (status[CORE_IDLE] !== 1'b1)
      note_error($sformatf("core_idle stays low: STATUS %04h", status));
  endtask

  // CASE PLAY
  // Run is dropped while the last symbol is on the ports, so the slots after it count no underflow.
  // core_idle must stay low while the last symbol plays and rise only once it has left the FIFO. The
  // slack covers the status synchronizer and the read.
  task automatic stop_after_case();
    wait_output(out_start[symbol_count - 1] + 1);
    set_run(0);
    read_status();
    while (status[CORE_IDLE] !== 1'b1 && out_position < out_count)
      read_status();
    if (status[CORE_IDLE] === 1'b1 && out_count - out_position > 16)
      note_error($sformatf("%s: core_idle high with %0d samples of case %s still to come", test_name,
                           out_count - out_position, case_name));
    wait_output(out_count);
    wait_core_idle();
  endtask

  task automatic finish_case(bit sustained, bit saturating = 1'b0);
    stop_after_case();
    read_status();
    if (!saturating && status[SATURATED] !== 1'b0)
      note_error($sformatf("%s: SATURATED set on case %s: STATUS %04h", test_name, case_name, status));
    if (sustained && status[UNDERFLOW] !== 1'b0)
      note_error($sformatf("%s: UNDERFLOW set while playing case %s: STATUS %04h", test_name, case_name, status));
    if (sustained && (status[STREAM_ERROR] !== 1'b0 || status[REALIGNED] !== 1'b0))
      note_error($sformatf("%s: STREAM_ERROR or REALIGNED set on case %s: STATUS %04h", test_name, case_name, status));
    if (desc_next != desc_count || re_next != re_count)
      note_error($sformatf("%s: %0d of %0d descriptor and %0d of %0d RE beats taken", test_name,
                           desc_next, desc_count, re_next, re_count));
    $display("%t case %s played, %0d samples compared, %0d mismatches so far", $realtime, case_name,
             samples_compared, mismatches);
  endtask

  task automatic set_rate(int rate_log2);
    logic [15:0] fft;
    fft = 16'h0013;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_mem[i][31:16] == REG_FFT)
        fft = cfg_mem[i][15:0];
    fft[6:4] = 3'(rate_log2);
    ring_write(REG_FFT, fft);
    case_rate = rate_of(3'(rate_log2));
    extend_deadline(3.0 * out_count * case_rate * SAMPLE_PERIOD * 1ns + 150us);
  endtask

  task automatic start_case(string name, bit strict);
    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, strict);
    start_streams(0);
    set_run(1);
  endtask

  task automatic play_case_applied(bit sustained);
    begin_output(0, sustained);
    start_streams(0);
    set_run(1);
    finish_case(sustained);
  endtask

  task automatic play_case(string name, bit sustained);
    start_case(name, sustained);
    finish_case(sustained);
  endtask

  task automatic wait_quiet_tail();
    repeat (200) @(posedge sample_clk);
  endtask

  // RESETS
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #97.3;
    ring_rst_n = 1'b1;
    #11.9;
    core_rst_n = 1'b1;
    #7.7;
    sample_rst_n = 1'b1;
    ring_wait(8);
    checks_on = 1'b1;
  endtask

  // The streams open with one tlast beat each, which the block discards after its core reset.
  task automatic open_streams();
    @(posedge core_clk);
    desc_flush = 1'b1;
    re_flush = 1'b1;
    desc_reload = 1'b1;
    re_reload = 1'b1;
  endtask

  // Core reset alone, low for low_cycles core edges, restarted at symbol restart_symbol with a tlast beat
  // on each stream.
  task automatic core_reset_pulse(real offset, int restart_symbol, int low_cycles);
    @(posedge core_clk);
    #(offset * 1ns);
    core_rst_n = 1'b0;
    desc_freeze = 1'b1;
    re_freeze = 1'b1;
    monitor_mode = IGNORE;
    repeat (3) @(posedge core_clk);
    tready_low_required = 1'b1;
    repeat (low_cycles - 3) @(posedge core_clk);
    #(offset * 1ns);
    core_rst_n = 1'b1;
    desc_next = desc_start[restart_symbol];
    re_next = re_start[restart_symbol];

    // After a three-cycle reset the sources can still hold a tready seen high before the third edge. The
    // beat taken at that edge went with the reset and must not count.
    desc_ready_seen = 1'b0;
    re_ready_seen = 1'b0;
    desc_flush = 1'b1;
    re_flush = 1'b1;
    desc_reload = 1'b1;
    re_reload = 1'b1;
    desc_freeze = 1'b0;
    re_freeze = 1'b0;
    repeat (3) @(posedge core_clk);
    tready_low_required = 1'b0;
    @(negedge core_clk);
    if (re_tready !== 1'b1 || desc_tready !== 1'b1)
      note_error($sformatf("tready not high at the third edge after core reset: re %b desc %b", re_tready, desc_tready));

    // restart
    expect_status(CORE_APPLY_NEEDED, 1, "after core reset");

    // A core reset alone leaves the sample copy applied. The wait covers the status lag.
    ring_wait(6);
    expect_status(SAMPLE_APPLY_NEEDED, 0, "after core reset, sample copy");
    set_run(0);
    wait_core_idle();
    apply_settings();
    begin_output(restart_symbol, 0);
    set_run(1);
  endtask

  // The fall is placed so that its third edge is one at which a sample is due, which must then not come.
  task automatic sample_reset_pulse(real offset);
    int slots;
    @(negedge sample_clk);
    while (tx0_valid !== 1'b1)
      @(negedge sample_clk);
    slots = (4 + monitor_rate - 1) / monitor_rate;
    repeat (slots * monitor_rate - 3) @(posedge sample_clk);
    #(offset * 1ns);
    sample_rst_n = 1'b0;
    repeat (3) @(posedge sample_clk);
    valid_low_required = 1'b1;
    search_from = symbol_of(out_position - 1) + 1;
    monitor_mode = SEARCH;
    segment_start = 1'b1;
    ring_wait(12);
    expect_status(SAMPLE_APPLY_NEEDED, 1, "during sample reset");
    ring_wait(4);
    @(posedge sample_clk);
    #(offset * 1ns);
    sample_rst_n = 1'b1;
    repeat (3) @(posedge sample_clk);
    valid_low_required = 1'b0;
  endtask

  // Ring reset alone; the frame in the first ring cycle after release must not be taken.
  task automatic ring_reset_pulse(real offset);
    @(posedge ring_clk);
    #(offset * 1ns);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(offset * 1ns);
    ring_mirror_hold = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = ring_header(0, 1, 0, '0);
    @(posedge ring_clk);
    #1;
    ring_in_data = REG_CP_LEN;
    @(posedge ring_clk);
    #1;
    ring_in_data = 16'h0123;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    control_value = '0;
    ring_wait(4);
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_mirror_hold = 1'b0;
  endtask

  // TESTS
  task automatic test_workload();
    logic [15:0] cycles;
    play_case("workload", 1);
    ring_read(REG_IFFT_CYCLES, cycles);
    $display("FIGURE ifft_cycles %0d", cycles);
    if (cycles == 0 || cycles > IFFT_CYCLES_LIMIT)
      note_error($sformatf("IFFT_CYCLES %0d, limit %0d", cycles, IFFT_CYCLES_LIMIT));
  endtask

  task automatic test_spacing(string small_case, string large_case);
    play_case(small_case, 1);
    play_case(large_case, 1);
  endtask

  // A three-cycle reset is counted from the take of a weight beat, which the precoder takes a fixed number
  // of cycles ahead of its PRG. The counts fit the release 3.0 pipeline, in which the cycle that ends at
  // the fourth edge after the fall holds a sample buffer read, whose write-back the reset then cancels. A
  // pipeline change can move that read by a cycle.
  task automatic test_core_reset();
    real offsets [3];
    int restart;
    int fill_symbol;
    int anchor;
    int short_beats [3];
    int short_delays [3];
    int short_restarts [3];
    offsets[0] = 0.09;
    offsets[1] = core_period * 0.5 + 0.02;
    offsets[2] = core_period - 0.03;
    start_case("short", 0);
    restart = 0;
    for (int pulse = 0; pulse < 3; pulse++) begin
      wait_output(out_start[restart] + (out_start[restart + 1] - out_start[restart]) * (pulse + 1) / 4);
      $display("%t core reset %0d at symbol %0d", $realtime, pulse, symbol_of(out_position));
      restart = (restart + 1) % symbol_count;
      core_reset_pulse(offsets[pulse], restart, 63);
    end

    // three-cycle resets in fills
    short_beats = '{SHORT_START_BEAT, SHORT_MIDDLE_BEAT, SHORT_END_BEAT};
    short_delays = '{SHORT_START_DELAY, SHORT_MIDDLE_DELAY, SHORT_END_DELAY};
    short_restarts = '{2, 1, 4};
    for (int pulse = 0; pulse < 3; pulse++) begin
      fill_symbol = restart + 2;
      anchor = desc_start[fill_symbol] + short_beats[pulse];
      do
        @(posedge core_clk);
      while (desc_next <= anchor);
      repeat (short_delays[pulse] - 2) @(posedge core_clk);
      $display("%t three-cycle core reset %0d in the fill of symbol %0d, %0d cycles after descriptor beat %0d",
               $realtime, pulse, fill_symbol, short_delays[pulse], short_beats[pulse]);
      restart = short_restarts[pulse];
      core_reset_pulse(offsets[pulse], restart, 3);
    end
    finish_case(0);
    if (resumed_symbol != -1)
      note_error("core reset test searched for a boundary");
  endtask

  // Played at R = 4, away from the reset value R = 2, so that a sample domain that starts before it has
  // reloaded its copy from the core gives samples too close together.
  task automatic test_sample_reset();
    real offsets [2];
    offsets[0] = 0.31;
    offsets[1] = SAMPLE_PERIOD - 0.05;
    load_case("short");
    configure_case();
    set_rate(2);
    apply_settings();
    begin_output(0, 0);
    start_streams(0);
    set_run(1);
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (symbol_of(out_position) >= symbol_count - 1)
        break;
      wait_output(out_position + (out_start[1] - out_start[0]) / 3);
      if (symbol_of(out_position) >= symbol_count - 1)
        break;
      $display("%t sample reset %0d at sample %0d", $realtime, pulse, out_position);
      resumed_symbol = -1;
      sample_reset_pulse(offsets[pulse]);
      while (resumed_symbol < 0 && monitor_mode == SEARCH)
        @(posedge sample_clk);
      wait_output(out_position + 16);
      expect_status(SAMPLE_APPLY_NEEDED, 0, "after sample reset");
    end
    finish_case(0);
  endtask

  task automatic ring_reset_and_resume(real offset);
    int stopped;
    ring_reset_pulse(offset);
    wait_core_idle();
    wait_quiet_tail();
    stopped = out_position;
    if (!is_boundary(stopped))
      note_error($sformatf("after ring reset the output stopped inside symbol %0d, at sample %0d",
                           symbol_of(stopped), stopped));
    if (stopped >= out_count)
      note_error("ring reset came too late: the case had ended");
    $display("%t stopped after ring reset at sample %0d", $realtime, stopped);
    expect_register(REG_CONTROL, 16'h0000, "after ring reset");
    expect_register(REG_FFT, 16'h0013, "after ring reset");
    expect_register(REG_CP_LEN, 16'd288, "after ring reset, frame in the first cycle");
    read_status();
    if (status[CORE_APPLY_NEEDED] !== 1'b0 || status[SAMPLE_APPLY_NEEDED] !== 1'b0 || status[APPLY_BUSY] !== 1'b0)
      note_error($sformatf("after ring reset: STATUS %04h", status));

    // the applied settings must still be in force
    @(posedge sample_clk);
    segment_start = 1'b1;
    set_run(1);
    finish_case(0);
  endtask

  task automatic test_ring_reset(string name);
    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, 0);
    start_streams(0);
    set_run(1);
    wait_output((out_start[0] + out_start[1]) / 2);
    ring_reset_and_resume(1.3);

    // two applies
    configure_case();
    apply_settings();
    apply_settings();
    begin_output(0, 0);
    start_streams(0);
    set_run(1);
    wait_output((out_start[0] + out_start[1]) / 2);
    ring_reset_and_resume(RING_PERIOD - 1.1);
  endtask

  // Back-pressure with random gaps, then packets that the block must drop: an RE packet and a descriptor
  // packet of a symbol already sent, and one surplus RE beat. None of them changes the output. The
  // descriptor copy is held back until REALIGNED has been read for the RE copy and cleared, so that each
  // drop is seen on its own.
  task automatic test_backpressure(string name);
    int re_shift;
    desc_gap_percent = 40;
    re_gap_percent = 30;
    load_case(name);
    if (symbol_count < 6) begin
      note_error($sformatf("case %s has %0d symbols, the test needs six", name, symbol_count));
      return;
    end
    repeat_re_packet(1);
    repeat_desc_packet(3);
    re_shift = re_start[2] - re_start[1];
    add_surplus_beat(4, re_shift);
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    desc_limit = desc_start[4];
    re_limit = re_count;
    set_run(1);

    // RE copy dropped once the header of RE packet 2 has been taken
    while (re_next <= re_start[2] + re_shift)
      @(posedge core_clk);
    ring_wait(6);
    read_status();
    if (status[REALIGNED] !== 1'b1)
      note_error($sformatf("backpressure: a repeated RE packet did not set REALIGNED: STATUS %04h", status));
    if (status[UNDERFLOW] !== 1'b0 || status[SATURATED] !== 1'b0)
      note_error($sformatf("backpressure: UNDERFLOW or SATURATED set before clear: STATUS %04h", status));
    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
    ring_wait(8);
    expect_status(REALIGNED, 0, "backpressure, while clear is held");
    ring_write(REG_CONTROL, control_value);
    ring_wait(2);
    desc_limit = desc_count;

    stop_after_case();
    read_status();
    if (status[UNDERFLOW] !== 1'b0 || status[SATURATED] !== 1'b0)
      note_error($sformatf("backpressure: UNDERFLOW or SATURATED set: STATUS %04h", status));
    if (status[REALIGNED] !== 1'b1)
      note_error($sformatf("backpressure: a repeated descriptor packet did not set REALIGNED: STATUS %04h", status));
    if (status[STREAM_ERROR] !== 1'b1)
      note_error($sformatf("backpressure: a surplus RE beat did not set STREAM_ERROR: STATUS %04h", status));
    if (desc_next != desc_count || re_next != re_count)
      note_error($sformatf("backpressure: %0d of %0d descriptor and %0d of %0d RE beats taken",
                           desc_next, desc_count, re_next, re_count));
  endtask

  // Each descriptor packet of the case ends with one weight beat beyond the carrier's PRGs, which the
  // block must drop. The last PRG beat is held until the precoder stalls on it, and the surplus beat
  // follows after a delay that grows by packet. The middle packets' delays put the surplus beat into the
  // last cycles of the precoder's walk, where a beat wrongly taken as a PRG would still be in the phase
  // multiplier when the next symbol starts.
  // Before that, PRG beat PACE_FROM is held until the walk waits for it, and the beats after it come one
  // every PACE_PERIOD cycles. The walk then stalls for exactly one cycle before each of their PRGs, which
  // puts a pair's read-back into the cycle of the previous pair's write.
  task automatic test_surplus_weights(string name);
    int first_weight;
    int last_weight;
    desc_gap_percent = 0;
    re_gap_percent = 0;
    ring_write(REG_CONTROL, CONTROL_CLEAR);
    ring_wait(8);
    ring_write(REG_CONTROL, 16'h0000);
    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    desc_limit = desc_start[0] + 3 + PACE_FROM;
    set_run(1);
    for (int s = 0; s < symbol_count; s++) begin
      first_weight = desc_start[s] + 3;
      last_weight = desc_start[s + 1] - 2;

      // paced PRG beats
      while (desc_next < first_weight + PACE_FROM)
        @(posedge core_clk);
      repeat (SURPLUS_HOLD) @(posedge core_clk);
      for (int beat = first_weight + PACE_FROM; beat < last_weight; beat++) begin
        desc_limit = beat + 1;
        repeat (PACE_PERIOD) @(posedge core_clk);
      end

      // last PRG beat and the surplus beat
      while (desc_next < last_weight)
        @(posedge core_clk);
      repeat (SURPLUS_HOLD) @(posedge core_clk);
      desc_limit = last_weight + 1;
      while (desc_next <= last_weight)
        @(posedge core_clk);
      repeat (SURPLUS_DELAY + SURPLUS_STEP * s) @(posedge core_clk);
      desc_limit = s + 1 < symbol_count ? desc_start[s + 1] + 3 + PACE_FROM : desc_count;
    end
    finish_case(1);
  endtask

  task automatic clear_sticky_bits();
    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
    ring_wait(8);
    ring_write(REG_CONTROL, control_value);
    ring_wait(8);
  endtask

  // SATURATION
  // Each case clips in one stage alone: the phase fold, the precoder or the IFFT. The sticky bit must be
  // set once the case has played, and clear must take it back to 0.
  task automatic test_saturation(string name, string stage);
    clear_sticky_bits();
    expect_status(SATURATED, 0, $sformatf("%s: before case %s", test_name, name));
    start_case(name, 1);
    finish_case(1, 1);
    if (status[SATURATED] !== 1'b1)
      note_error($sformatf("%s: case %s saturates in the %s, but SATURATED reads 0: STATUS %04h", test_name, name,
                           stage, status));
    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
    ring_wait(8);
    expect_status(SATURATED, 0, $sformatf("%s: case %s, while clear is held", test_name, name));
    ring_write(REG_CONTROL, control_value);
    ring_wait(8);
    expect_status(SATURATED, 0, $sformatf("%s: case %s, after clear", test_name, name));
  endtask

  // DESCRIPTOR PACKET LENGTH
  // run falls once the symbol before the last has started to play. By then the allocator has taken the
  // last symbol, which must still play whole; core_idle must rise after it, and the next apply must be
  // accepted. A block that waits for the next packet to end a short one holds that symbol for good, so
  // each wait here has a time limit, and a core reset then frees the block for the next test.
  task automatic play_to_stop(string name, bit stream_error, string what);
    realtime limit;
    bit idle;
    clear_sticky_bits();
    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    set_run(1);
    limit = $realtime + 2.0 * out_count * case_rate * SAMPLE_PERIOD * 1ns + 20us;
    while ((out_position <= out_start[symbol_count - 2] || desc_next < desc_count || re_next < re_count)
           && $realtime < limit)
      @(posedge sample_clk);
    set_run(0);

    // every sample, then core_idle
    read_status();
    while (status[CORE_IDLE] !== 1'b1 && out_position < out_count && $realtime < limit)
      read_status();
    if (status[CORE_IDLE] === 1'b1 && out_count - out_position > 16)
      note_error($sformatf("%s: %s: core_idle high with %0d samples of case %s still to come", test_name, what,
                           out_count - out_position, case_name));
    while (out_position < out_count && $realtime < limit)
      @(posedge sample_clk);
    if (out_position < out_count)
      note_error($sformatf("%s: %s: %0d of %0d samples of case %s sent, symbol %0d of %0d never finished",
                           test_name, what, out_position, out_count, case_name, symbol_of(out_position),
                           symbol_count));
    idle = 1'b0;
    while (!idle && $realtime < limit) begin
      read_status();
      idle = status[CORE_IDLE] === 1'b1;
    end
    if (!idle)
      note_error($sformatf("%s: %s: core_idle stays low after run fell: STATUS %04h", test_name, what, status));
    if (status[STREAM_ERROR] !== stream_error)
      note_error($sformatf("%s: %s: STREAM_ERROR reads %b, expected %b: STATUS %04h", test_name, what,
                           status[STREAM_ERROR], stream_error, status));
    if (status[SATURATED] !== 1'b0 || status[UNDERFLOW] !== 1'b0 || status[REALIGNED] !== 1'b0)
      note_error($sformatf("%s: %s: SATURATED, UNDERFLOW or REALIGNED set: STATUS %04h", test_name, what, status));
    if (desc_next != desc_count || re_next != re_count)
      note_error($sformatf("%s: %s: %0d of %0d descriptor and %0d of %0d RE beats taken", test_name, what,
                           desc_next, desc_count, re_next, re_count));

    // the next apply
    request_apply();
    if (status[APPLY_REFUSED] !== 1'b0)
      note_error($sformatf("%s: %s: the apply after the case was refused: STATUS %04h", test_name, what, status));
    $display("%t case %s played, %0d samples compared, %0d mismatches so far", $realtime, case_name,
             samples_compared, mismatches);
    if (!idle)
      recover_core();
  endtask

  task automatic recover_core();
    monitor_mode = IGNORE;
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    open_streams();
    wait_core_idle();
    $display("%t core reset to free the block", $realtime);
  endtask

  // A long packet sets no status bit, and its surplus beats are dropped.
  task automatic test_descriptor_lengths();
    play_to_stop("short_desc", 1, "short descriptor packets");
    play_to_stop("no_prg", 0, "a carrier with no PRG");
    play_to_stop("long_desc", 0, "long descriptor packets");
  endtask

  task automatic test_underflow(string name);
    logic [15:0] cycles;
    load_case(name);
    if (symbol_count < 2) begin
      note_error($sformatf("case %s has one symbol, a stall needs two", name));
      return;
    end
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    limit_streams(1);
    set_run(1);
    wait_output(out_start[1] / 2);
    expect_status(UNDERFLOW, 0, "before the stall");
    wait_output(out_start[1]);
    @(posedge sample_clk);
    output_quiet = 1'b1;
    repeat (64 * case_rate) @(posedge sample_clk);
    ring_wait(6);
    expect_status(UNDERFLOW, 1, "during the stall");

    // clear holds the sticky bits and the cycle count at 0
    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
    ring_wait(8);
    expect_status(UNDERFLOW, 0, "while clear is held");
    ring_read(REG_IFFT_CYCLES, cycles);
    if (cycles !== 16'h0000)
      note_error($sformatf("IFFT_CYCLES %0d while clear is held", cycles));
    ring_write(REG_CONTROL, control_value);
    ring_wait(8);
    expect_status(UNDERFLOW, 1, "after clear, still stalled");

    // resume
    @(posedge sample_clk);
    output_quiet = 1'b0;
    segment_start = 1'b1;
    start_streams(1);
    wait_output(out_start[1] + 32);
    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
    ring_wait(8);
    ring_write(REG_CONTROL, control_value);
    finish_case(1);
  endtask

  // STOP RULE
  // Every symbol of which a beat was taken must leave whole before core_idle rises, and no packet may start
  // while run is 0 unless the allocator waits for it as the partner of one that it holds. The carrier has
  // no RB, so every sample is 0 and the symbols differ only in their number and length.
  task automatic drain_after_stop(int last_symbol, string what);
    realtime limit;
    bit idle;
    limit = $realtime + 2.0 * (out_start[last_symbol + 1] - out_position) * case_rate * SAMPLE_PERIOD * 1ns + 20us;
    read_status();
    while (status[CORE_IDLE] !== 1'b1 && out_position < out_start[last_symbol + 1] && $realtime < limit)
      read_status();
    if (status[CORE_IDLE] === 1'b1 && out_start[last_symbol + 1] - out_position > 16)
      note_error($sformatf("%s: %s: core_idle high with %0d samples of symbols up to %0d still to come: STATUS %04h",
                           test_name, what, out_start[last_symbol + 1] - out_position, last_symbol, status));
    while (out_position < out_start[last_symbol + 1] && $realtime < limit)
      @(posedge sample_clk);
    if (out_position < out_start[last_symbol + 1])
      note_error($sformatf("%s: %s: symbol %0d taken but never sent after run fell (%0d of %0d samples)",
                           test_name, what, symbol_of(out_position), out_position, out_start[last_symbol + 1]));
    read_status();
    idle = status[CORE_IDLE] === 1'b1;
    while (!idle && $realtime < limit) begin
      read_status();
      idle = status[CORE_IDLE] === 1'b1;
    end
    if (!idle)
      note_error($sformatf("%s: %s: core_idle stays low after the taken symbols: STATUS %04h", test_name, what,
                           status));
    if (status[UNDERFLOW] !== 1'b0 || status[SATURATED] !== 1'b0 || status[REALIGNED] !== 1'b0
        || status[STREAM_ERROR] !== 1'b0)
      note_error($sformatf("%s: %s: a sticky status bit is set: STATUS %04h", test_name, what, status));
  endtask

  // The beats of the next symbol wait on both buses while run is 0.
  task automatic expect_held(int symbol, string what);
    repeat (200) @(posedge core_clk);
    @(negedge core_clk);
    if (desc_next != desc_start[symbol] || re_next != re_start[symbol])
      note_error($sformatf("%s: %s: descriptor beat %0d and RE beat %0d on the buses, expected %0d and %0d",
                           test_name, what, desc_next, re_next, desc_start[symbol], re_start[symbol]));
    if (desc_tvalid !== 1'b1 || re_tvalid !== 1'b1 || desc_tready !== 1'b0 || re_tready !== 1'b0)
      note_error($sformatf("%s: %s: symbol %0d not held: desc valid %b ready %b, re valid %b ready %b", test_name,
                           what, symbol, desc_tvalid, desc_tready, re_tvalid, re_tready));
  endtask

  task automatic hold_streams(int symbol);
    @(posedge core_clk);
    desc_hold_from = desc_start[symbol];
    re_hold_from = re_start[symbol];
  endtask

  task automatic release_streams();
    @(posedge core_clk);
    desc_hold_from = DESC_MAX;
    re_hold_from = RE_MAX;
  endtask

  // Run from power-on reset: four symbols back to back with run dropped right after the fourth descriptor
  // packet, a fifth offered while run is 0, then a new apply (CP_LEN 41) under which the fifth plays. Last,
  // a descriptor packet taken while run is 1 whose RE packet is offered only after run has fallen.
  task automatic test_stop_rule();
    logic [15:0] fft;
    load_case("stop");
    configure_case();
    ring_read(REG_FFT, fft);
    if (fft !== 16'h0030)
      note_error($sformatf("%s: FFT reads %04h before the first apply, expected 0030", test_name, fft));
    apply_settings();
    begin_output(0, 1);
    @(posedge core_clk);
    desc_next = 0;
    desc_limit = desc_start[4];
    re_next = 0;
    re_limit = re_start[4];
    desc_reload = 1'b1;
    re_reload = 1'b1;
    set_run(1);
    while (desc_next < desc_start[4] && $realtime < deadline)
      @(posedge core_clk);
    set_run(0);

    // Two more ring cycles, so that the core has seen run fall before symbol 4 is offered.
    ring_wait(2);
    hold_streams(4);
    desc_limit = desc_start[5];
    re_limit = re_start[5];
    drain_after_stop(3, "four symbols, run dropped after the last descriptor packet");
    expect_held(4, "fifth symbol offered after run fell");
    if (desc_next == desc_start[4] && re_next == re_start[4])
      $display("%t four symbols sent, fifth symbol held", $realtime);

    // new apply, then the fifth symbol under it
    load_case("stop_cp41");
    configure_case();
    apply_settings();
    begin_output(4, 0);
    release_streams();
    set_run(1);

    // descriptor packet 5 taken with run at 1, its RE packet offered after run falls
    desc_limit = desc_start[6];
    while (desc_next < desc_start[6] && $realtime < deadline)
      @(posedge core_clk);
    set_run(0);
    ring_wait(2);
    hold_streams(6);
    desc_limit = desc_start[7];
    re_limit = re_start[7];
    drain_after_stop(5, "RE packet offered after run fell, its descriptor packet taken before");
    expect_held(6, "seventh symbol offered after run fell");

    // the rest of the case
    release_streams();
    @(posedge sample_clk);
    segment_start = 1'b1;
    set_run(1);
    finish_case(0);
  endtask

  // RATE 0 is read back as written and plays as R = 2.
  task automatic test_rate_zero(string name);
    logic [15:0] fft;
    load_case(name);
    configure_case();
    apply_settings();
    ring_read(REG_FFT, fft);
    if (fft[6:4] !== 3'd0)
      note_error($sformatf("%s: FFT reads %04h, RATE written as 0", test_name, fft));
    play_case_applied(1);
  endtask

  task automatic test_ring();
    logic [15:0] masks [24];
    logic [15:0] values [24];
    logic [15:0] data;
    logic [47:0] reply;
    logic [15:0] unused [10];
    bit ok;

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
    expect_register(REG_CONTROL, 16'h0000, "reset");
    expect_register(REG_FFT, 16'h0013, "reset");
    expect_register(REG_CARRIER_RBS, 16'd264, "reset");
    expect_register(REG_CP_LEN, 16'd288, "reset");
    expect_register(REG_CP_LONG, 16'd416, "reset");
    expect_register(REG_SCALE, 16'h056A, "reset");
    expect_register(REG_AMPLITUDE, 16'h7F5B, "reset");
    expect_register(REG_SSB_START, 16'h0000, "reset");
    expect_register(REG_CELL_ID, 16'h0000, "reset");
    expect_register(REG_IFFT_CYCLES, 16'h0000, "reset");
    for (int i = 0; i < 8; i++)
      expect_register(REG_SSB_W + 16'(i), (i == 0 || i == 6) ? 16'h7FFF : 16'h0000, "reset");
    expect_status(APPLY_BUSY, 0, "reset");
    expect_status(APPLY_REFUSED, 0, "reset");
    expect_status(CORE_IDLE, 1, "reset");

    // read and write back every carrier setting with two patterns
    foreach (masks[i])
      masks[i] = 16'h0000;
    masks[4] = 16'h0073;
    masks[5] = 16'h01FF;
    masks[6] = 16'h0FFF;
    masks[7] = 16'h0FFF;
    masks[8] = 16'h0FFF;
    masks[9] = 16'h7F7F;
    masks[10] = 16'h0FFF;
    masks[11] = 16'h03FF;
    for (int i = 16; i < 24; i++)
      masks[i] = 16'hFFFF;
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int a = 4; a < 24; a++)
        if (masks[a] != 0) begin
          values[a] = (pattern == 0 ? 16'hA5C3 ^ 16'(a * 16'h0111) : 16'h5A3C ^ 16'(a * 16'h0111)) & masks[a];
          ring_write(16'(a), values[a]);
        end
      for (int a = 4; a < 24; a++)
        if (masks[a] != 0)
          expect_register(16'(a), values[a], "pattern");
    end
    ring_write(REG_CONTROL, CONTROL_CLEAR);
    expect_register(REG_CONTROL, CONTROL_CLEAR, "CONTROL clear");
    ring_write(REG_CONTROL, 16'h0000);

    // read-only and unused addresses
    ring_write(REG_ID, 16'h1234);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_REVISION, ~REVISION_VALUE);
    expect_register(REG_REVISION, REVISION_VALUE, "REVISION after a write");
    ring_write(REG_IFFT_CYCLES, 16'h0055);
    expect_register(REG_IFFT_CYCLES, 16'h0000, "IFFT_CYCLES after a write");
    read_status();
    data = status;
    ring_write(REG_STATUS, 16'hFFFF);
    expect_register(REG_STATUS, data, "STATUS after a write");
    unused[0] = 16'h0083;
    unused[1] = 16'h000D;
    unused[2] = 16'h000E;
    unused[3] = 16'h000F;
    unused[4] = 16'h0018;
    unused[5] = 16'h0024;
    unused[6] = 16'h0104;
    unused[7] = 16'h8005;
    unused[8] = 16'h0030;
    unused[9] = 16'hFFFF;
    foreach (unused[i]) begin
      ring_write(unused[i], 16'hFFFF ^ 16'(i));
      expect_register(unused[i], 16'h0000, "unused address");
    end
    for (int a = 4; a < 24; a++)
      if (masks[a] != 0)
        expect_register(16'(a), values[a], "after writes to other addresses");
    expect_register(REG_ID, ID_VALUE, "ID after writes to unused addresses");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after writes to unused addresses");

    // frames for other nodes pass with hops decremented
    ring_transfer(ring_header(0, 1, 1, 10'h2A5), REG_FFT, 16'h0001, reply);
    if (reply !== {ring_header(0, 1, 0, 10'h2A5), REG_FFT, 16'h0001})
      note_error($sformatf("write with hops 1 came back as %012h", reply));
    ring_transfer(ring_header(0, 0, 15, 10'h15A), REG_ID, 16'hBEEF, reply);
    if (reply !== {ring_header(0, 0, 14, 10'h15A), REG_ID, 16'hBEEF})
      note_error($sformatf("read with hops 15 came back as %012h", reply));
    ring_transfer(ring_header(1, 1, 0, 10'h3FF), REG_FFT, 16'h0002, reply);
    if (reply !== {ring_header(1, 1, 0, 10'h3FF), REG_FFT, 16'h0002})
      note_error($sformatf("done write came back as %012h", reply));
    ring_transfer(ring_header(1, 0, 5, 10'h001), REG_ID, 16'h4321, reply);
    if (reply !== {ring_header(1, 0, 5, 10'h001), REG_ID, 16'h4321})
      note_error($sformatf("done read came back as %012h", reply));
    ring_transfer(ring_header(0, 0, 0, 10'h2C9), REG_ID, 16'h0000, reply);
    if (reply !== {ring_header(1, 0, 0, 10'h2C9), REG_ID, ID_VALUE})
      note_error($sformatf("read with reserved bits came back as %012h", reply));
    expect_register(REG_FFT, values[4], "after frames for other nodes");

    // cut frames are dropped
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_drive(1, ring_header(0, 1, 0, '0));
    ring_drive(1, REG_CP_LEN);
    ring_drive(0, 16'h0077);
    ring_drive(1, ring_header(0, 1, 0, '0));
    ring_drive(0, REG_CP_LONG);
    ring_drive(1, 16'h0066);
    ring_drive(0, '0);
    ring_wait(8);
    if (ring_frames.size() != 0)
      note_error("a cut frame came back whole");
    expect_register(REG_CP_LEN, values[6], "after a cut frame");
    expect_register(REG_CP_LONG, values[7], "after a cut frame");

    // back-to-back frames
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_drive(1, ring_header(0, 1, 0, '0));
    ring_drive(1, REG_CELL_ID);
    ring_drive(1, 16'h0123);
    ring_drive(1, ring_header(0, 0, 0, '0));
    ring_drive(1, REG_CELL_ID);
    ring_drive(1, 16'h0000);
    ring_drive(0, '0);
    ring_receive(reply, ok);
    if (!ok || reply !== {ring_header(1, 1, 0, '0), REG_CELL_ID, 16'h0123})
      note_error($sformatf("first of two back-to-back frames came back as %012h", reply));
    ring_receive(reply, ok);
    if (!ok || reply !== {ring_header(1, 0, 0, '0), REG_CELL_ID, 16'h0123})
      note_error($sformatf("second of two back-to-back frames came back as %012h", reply));

    // an apply while running is refused and loads nothing
    load_case("short");
    configure_case();
    apply_settings();
    begin_output(0, 0);
    set_run(1);
    ring_write(REG_FFT, 16'h0013);
    ring_write(REG_CP_LEN, 16'd288);
    ring_write(REG_CP_LONG, 16'd416);
    ring_write(REG_CARRIER_RBS, 16'd264);
    ring_write(REG_SCALE, 16'h0000);
    request_apply();
    if (status[APPLY_REFUSED] !== 1'b1)
      note_error($sformatf("apply while running: STATUS %04h, apply_refused low", status));
    expect_register(REG_CONTROL, CONTROL_RUN, "after a refused apply");
    start_streams(0);

    // stopped but not idle: refused as well
    wait_output(out_start[symbol_count - 1] + 1);
    set_run(0);
    request_apply();
    if (status[APPLY_REFUSED] !== 1'b1 || status[CORE_IDLE] !== 1'b0)
      note_error($sformatf("apply while the last symbol plays: STATUS %04h, refused low or core_idle high", status));
    finish_case(0);
    expect_status(APPLY_REFUSED, 1, "until the next accepted apply");
    configure_case();
    apply_settings();
  endtask

  // TEST MODES
  // Modes change while test_clk is low, or high after its last edge, so that no clock mux switches onto a
  // rising input. In scan shift the netlist's flops take their scan inputs, so the block's state and its
  // ports hold chain data: only the clock of each port change is checked there, and every reset is applied
  // again before the next functional check.
  task automatic set_clocking(int core, int sample, int ring);
    domain_clock[CORE_GROUP] = core;
    domain_clock[SAMPLE_GROUP] = sample;
    domain_clock[RING_GROUP] = ring;
    changes = '{0, 0, 0};
    valid_rises = 0;
  endtask

  task automatic hold_test_clock();
    test_clk_hold = 1'b1;
    if (test_clk)
      @(negedge test_clk);
  endtask

  // Entered just after a sample clock fall, so the sample monitor has taken any sample on the ports.
  // With test_clk held low no domain gets an edge until capture.
  task automatic enter_test_mode(bit shift);
    if (!test_clk_hold)
      @(negedge test_clk);
    @(negedge sample_clk);
    #0.1;
    ring_mirror_hold = 1'b1;
    edge_sampling = 1'b1;
    scan_en = shift;
    test_mode = 1'b1;
    if (test_clk_hold)
      set_clocking(STOPPED, STOPPED, STOPPED);
    else
      set_clocking(ON_TEST, ON_TEST, ON_TEST);
  endtask

  // Left while valid is low, so the sample monitor does not take the last test-mode sample again.
  task automatic leave_test_mode();
    domain_clock[RING_GROUP] = ON_TEST;
    test_clk_hold = 1'b0;
    do begin
      @(posedge test_clk);
      #1;
    end while (tx0_valid !== 1'b0);
    test_mode = 1'b0;
    scan_en = 1'b0;
    edge_sampling = 1'b0;
    segment_start = 1'b1;
    set_clocking(ON_PLL, ON_PLL, ON_PLL);
    ring_wait(6);
    ring_mirror_hold = 1'b0;
  endtask

  // One capture burst with test_clk held low, so no shift edge reaches the chains. scan_en is high long
  // enough for the select synchronizers and low for the burst and its margin.
  task automatic held_capture(bit core, bit sample, int core_clock, int sample_clock);
    scan_en = 1'b1;
    repeat (8) @(posedge sample_clk);
    #0.1;
    occ_core_en = core;
    occ_sample_en = sample;
    set_clocking(core_clock, sample_clock, STOPPED);
    scan_en = 1'b0;
    repeat (16) @(posedge sample_clk);
    #0.1;
    occ_core_en = 1'b0;
    occ_sample_en = 1'b0;
  endtask

  // In test mode the ring runs on test_clk and its latency to the monitor differs, so it is not checked.
  task automatic test_ring_read(logic [15:0] address, output logic [15:0] data, input string what);
    logic [47:0] reply;
    bit ok;
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_send(ring_header(0, 0, 0, '0), address, 16'h0000);
    ring_receive(reply, ok);
    if (!ok || reply[47:16] !== {ring_header(1, 0, 0, '0), address})
      note_error($sformatf("%s: read of %04h came back as %012h", what, address, reply));
    data = reply[15:0];
  endtask

  task automatic test_ring_write(logic [15:0] address, logic [15:0] data, string what);
    logic [47:0] reply;
    bit ok;
    ring_frames.delete();
    ring_frame_cycles.delete();
    ring_send(ring_header(0, 1, 0, '0), address, data);
    ring_receive(reply, ok);
    if (!ok || reply !== {ring_header(1, 1, 0, '0), address, data})
      note_error($sformatf("%s: write of %04h to %04h came back as %012h", what, data, address, reply));
  endtask

  task automatic expect_tready(logic value, string what);
    if (re_tready !== value || desc_tready !== value)
      note_error($sformatf("%s: re_tready %b desc_tready %b, expected %b", what, re_tready, desc_tready, value));
  endtask

  // An apply and a sample reset reach the core in one capture, so the core takes its copy in the cycle
  // in which it starts the sample domain's reload, and that reload still carries R = 2 and no applied
  // flag. run is set while the sample domain is held. Its release is played in captures, so that the
  // sample domain runs on a refilled FIFO before the core can send the applied RATE: a sample in those
  // clocks would come at the spacing of R = 2.
  task automatic test_apply_meets_sample_reset(string name);
    logic [15:0] data;
    int rises;

    // core copy back to its reset values
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    core_rst_n = 1'b1;
    open_streams();
    wait_core_idle();
    expect_status(CORE_APPLY_NEEDED, 1, "after core reset");

    // apply and sample reset in one capture
    load_case(name);
    configure_case();
    enter_test_mode(0);
    set_clocking(STOPPED, STOPPED, ON_TEST);
    test_ring_write(REG_CONTROL, CONTROL_APPLY, "apply in capture");

    // The node loads CONTROL an edge after the reply has left it, so test_clk runs on before it is held.
    ring_wait(2);
    hold_test_clock();
    sample_rst_n = 1'b0;
    valid_low_required = 1'b1;
    held_capture(0, 1, STOPPED, ON_PLL);
    held_capture(0, 1, STOPPED, ON_PLL);
    held_capture(1, 0, ON_PLL, STOPPED);
    held_capture(1, 0, ON_PLL, STOPPED);

    // core copy loaded, sample acknowledge outstanding
    test_clk_hold = 1'b0;
    set_clocking(STOPPED, STOPPED, ON_TEST);
    ring_wait(6);
    test_ring_read(REG_STATUS, data, "apply in capture");
    if (data[APPLY_BUSY] !== 1'b1 || data[APPLY_REFUSED] !== 1'b0 || data[CORE_APPLY_NEEDED] !== 1'b0
        || data[SAMPLE_APPLY_NEEDED] !== 1'b1)
      note_error($sformatf("apply with the sample domain in reset: STATUS %04h", data));
    leave_test_mode();

    // both symbols into the block
    search_from = 0;
    resumed_symbol = -1;
    monitor_mode = SEARCH;
    monitor_rate = case_rate;
    strict_spacing = 1'b1;
    start_streams(0);
    set_run(1);
    repeat (8000) @(posedge core_clk);
    while (desc_next < desc_count || re_next < re_count || desc_tvalid || re_tvalid)
      @(negedge core_clk);
    read_status();
    if (status[APPLY_BUSY] !== 1'b1 || status[SAMPLE_APPLY_NEEDED] !== 1'b1)
      note_error($sformatf("sample domain held in reset: STATUS %04h", status));

    // release in capture
    enter_test_mode(0);
    hold_test_clock();
    sample_rst_n = 1'b1;
    valid_low_required = 1'b0;
    held_capture(0, 1, STOPPED, ON_PLL);
    held_capture(0, 1, STOPPED, ON_PLL);
    rises = 0;
    repeat (6) begin
      held_capture(1, 0, ON_PLL, STOPPED);
      rises += valid_rises;
    end
    repeat (4) begin
      held_capture(0, 1, STOPPED, ON_PLL);
      rises += valid_rises;
    end
    if (rises > 1)
      note_error($sformatf("%0d samples in 8 sample clocks after a sample reset, R is %0d", rises, case_rate));

    // functional again
    leave_test_mode();
    finish_case(1);
    if (resumed_symbol < 0)
      note_error("no output after the sample domain left reset");
    read_status();
    if (status[APPLY_BUSY] !== 1'b0 || status[APPLY_REFUSED] !== 1'b0 || status[CORE_APPLY_NEEDED] !== 1'b0
        || status[SAMPLE_APPLY_NEEDED] !== 1'b0)
      note_error($sformatf("after the sample domain left reset: STATUS %04h", status));
  endtask

  // A sample reset in captures that clock the sample domain alone, so the core learns of it only from
  // the flush request that the sample domain holds. It comes three samples before symbol 2, whose start
  // then sits 8 entries past a multiple of 16 in the FIFO, the first entry that a restarted read pointer
  // would reach.
  task automatic test_capture_sample_reset(string name);
    int rises;

    // both FIFO pointers back to 0
    sample_rst_n = 1'b0;
    repeat (4) @(posedge sample_clk);
    sample_rst_n = 1'b1;
    wait_core_idle();

    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    set_run(1);
    wait_output(out_start[2] - 3);
    strict_spacing = 1'b0;
    enter_test_mode(0);
    set_clocking(STOPPED, STOPPED, ON_TEST);
    hold_test_clock();
    sample_rst_n = 1'b0;
    held_capture(0, 1, STOPPED, ON_PLL);
    rises = valid_rises;
    sample_rst_n = 1'b1;
    held_capture(0, 1, STOPPED, ON_PLL);
    rises += valid_rises;
    held_capture(0, 1, STOPPED, ON_PLL);
    rises += valid_rises;
    if (rises != 0)
      note_error($sformatf("%0d samples in the captures around a sample reset", rises));

    // restart after the dropped symbol
    search_from = symbol_of(out_position - 1) + 1;
    resumed_symbol = -1;
    monitor_mode = SEARCH;
    leave_test_mode();
    finish_case(0);
    if (resumed_symbol < 0)
      note_error("no output after a sample reset in capture");
  endtask

  task automatic test_test_modes(string name);
    logic [15:0] data;
    int position;
    load_case(name);
    configure_case();
    apply_settings();
    begin_output(0, 1);
    start_streams(0);
    set_run(1);

    // functional: the test controls change nothing while test_mode is 0
    wait_output(out_start[0] + 64);
    set_clocking(ON_PLL, ON_PLL, ON_PLL);
    for (int i = 0; i < 24; i++) begin
      @(posedge test_clk);
      #(1.0 + 0.4 * (i % 8));
      scan_en = i[0];
      occ_core_en = i[1];
      occ_sample_en = i[2];
      scan_in = 12'($urandom);
    end
    ring_read(REG_ID, data);
    if (data !== ID_VALUE)
      note_error($sformatf("ID reads %04h with test controls toggling", data));
    occ_core_en = 1'b0;
    occ_sample_en = 1'b0;
    scan_in = '0;
    if (changes[SAMPLE_GROUP] == 0)
      note_error("no sample while the test controls toggle in functional mode");

    // The captures start from the functional state, so the streams must be idle: the source counts a
    // beat at every core clock edge, and in test mode the core sees only its capture pulses.
    while (desc_next < desc_count || re_next < re_count || desc_tvalid || re_tvalid)
      @(negedge core_clk);
    wait_output(out_position + 16);

    // capture with both OCC enables low: only the ring tree is clocked
    // Test mode is entered after a sample clock edge that sent nothing, so that the first pulse of the
    // sample OCC sends the sample and valid is low again after the second, as leave_test_mode needs.
    strict_spacing = 1'b0;
    hold_test_clock();
    do
      @(negedge sample_clk);
    while (tx0_valid !== 1'b1);
    enter_test_mode(0);
    test_clk_hold = 1'b0;
    set_clocking(STOPPED, STOPPED, ON_TEST);
    test_ring_read(REG_ID, data, "capture");
    if (data !== ID_VALUE)
      note_error($sformatf("capture: ID reads %04h", data));

    // capture with the sample OCC: two pulses move a running carrier by one sample at R = 2
    hold_test_clock();
    held_capture(0, 1, STOPPED, ON_PLL);
    if (valid_rises != 1 || changes[SAMPLE_GROUP] > 2)
      note_error($sformatf("capture with occ_sample_en: %0d samples at %0d sample clock edges, expected 1 at 2",
                           valid_rises, changes[SAMPLE_GROUP]));

    // capture with the core OCC: at most two core edges
    held_capture(1, 0, ON_PLL, STOPPED);
    if (changes[CORE_GROUP] > 2)
      note_error($sformatf("capture with occ_core_en: core outputs changed at %0d edges", changes[CORE_GROUP]));
    held_capture(0, 0, STOPPED, STOPPED);

    // functional again: the case plays on to its end
    leave_test_mode();
    finish_case(0);

    // scan shift: outputs change at test_clk edges only
    desc_freeze = 1'b1;
    re_freeze = 1'b1;
    monitor_mode = IGNORE;
    enter_test_mode(1);
    chain_state = 1'b1;
    repeat (12) @(posedge test_clk);

    // Resets in shift act on the RTL alone, so the capture that follows must clear the port flops through
    // the reset bypass. The beats on the bus are dropped with the core state.
    @(negedge test_clk);
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    desc_tvalid = 1'b0;
    re_tvalid = 1'b0;
    repeat (2) @(posedge test_clk);
    #1;
    occ_core_en = 1'b1;
    occ_sample_en = 1'b1;
    scan_en = 1'b0;
    set_clocking(ON_PLL, ON_PLL, ON_TEST);
    repeat (6) @(posedge test_clk);
    #1;
    occ_core_en = 1'b0;
    occ_sample_en = 1'b0;
    if (changes[CORE_GROUP] > 2 || changes[SAMPLE_GROUP] > 2)
      note_error($sformatf("capture in reset: core outputs changed at %0d edges, sample outputs at %0d",
                           changes[CORE_GROUP], changes[SAMPLE_GROUP]));
    expect_tready(1'b0, "capture, core_rst_n low");
    if (tx0_valid !== 1'b0 || tx1_valid !== 1'b0)
      note_error($sformatf("capture, sample_rst_n low: tx valid %b %b", tx0_valid, tx1_valid));
    if (ring_out_valid !== 1'b0)
      note_error("capture, ring_rst_n low: ring_out_valid high");
    chain_state = 1'b0;

    // capture: the ring serves frames on test_clk, and reports the other resets
    set_clocking(STOPPED, STOPPED, ON_TEST);
    ring_rst_n = 1'b1;
    ring_wait(2);
    test_ring_read(REG_STATUS, data, "capture, after resets");
    if (data[CORE_APPLY_NEEDED] !== 1'b1 || data[SAMPLE_APPLY_NEEDED] !== 1'b1)
      note_error($sformatf("capture: STATUS %04h after core and sample resets, apply needed low", data));
    test_ring_write(REG_CP_LEN, 16'h0123, "capture");
    @(negedge test_clk);
    ring_rst_n = 1'b0;
    @(negedge test_clk);
    ring_rst_n = 1'b1;
    ring_wait(2);
    test_ring_read(REG_CP_LEN, data, "capture, after ring reset");
    if (data !== 16'd288)
      note_error($sformatf("capture: CP_LEN %04h after a one-edge ring reset, expected %04h", data, 16'd288));

    // capture after the core release: the bypass lets the port flops take functional data at once
    core_rst_n = 1'b1;
    hold_test_clock();
    held_capture(1, 0, ON_PLL, STOPPED);
    expect_tready(1'b1, "capture after core_rst_n rises");
    if (changes[CORE_GROUP] > 2)
      note_error($sformatf("capture after core reset: core outputs changed at %0d edges", changes[CORE_GROUP]));

    // functional again, through a full reset: the case plays from its start
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    leave_test_mode();
    if (scan_out !== '0)
      note_error($sformatf("scan_out %03h back in functional mode", scan_out));
    power_on_reset();
    control_value = '0;
    open_streams();
    desc_freeze = 1'b0;
    re_freeze = 1'b0;
    play_case(name, 1);
    test_apply_meets_sample_reset("scs120_512");
    test_capture_sample_reset("surplus");
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("show_errors=%d", show_max));
    $display("%t test %s, core clock %0.5f ns", $realtime, test_name, core_period);
    power_on_reset();
    open_streams();
    case (test_name)
      "workload": test_workload();
      "scs15": begin
        test_stop_rule();
        test_spacing("scs15_512", "scs15_4096");
      end
      "scs30": test_spacing("scs30_512", "scs30_4096");
      "scs120": test_spacing("scs120_512", "scs120_2048");
      "mixed": begin
        play_case("mixed", 1);
        test_saturation("sat_precoder", "precoder");
        test_saturation("sat_precoder_port1", "precoder");
        test_saturation("sat_phase", "phase fold");
        test_saturation("sat_ifft", "IFFT");
      end
      "core_reset": test_core_reset();
      "sample_reset": begin
        test_sample_reset();
        test_rate_zero("rate_zero");
      end
      "ring_reset": test_ring_reset("short");
      "backpressure": begin
        test_backpressure("short");
        test_surplus_weights("surplus");
        test_descriptor_lengths();
      end
      "underflow": test_underflow("short");
      "ring": test_ring();
      "test_modes": test_test_modes("short");
      default: note_error($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet_tail();
    if (scan_out !== '0)
      note_error($sformatf("scan_out %03h at the end", scan_out));
    $display("%t %0d samples compared, %0d ignored, %0d mismatches", $realtime, samples_compared,
             samples_ignored, mismatches);
    end_run();
  end

endmodule
