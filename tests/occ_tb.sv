`timescale 1ns/1ps

// Drives both OCCs as a tester would and checks every output edge against the PLL and test_clk edges.

module occ_bench #(
  parameter bit PINS_FIRST = 1'b0
) ();

  localparam realtime TEST_PERIOD = 10.0;
  localparam realtime PLL_PERIOD [2] = '{0.88889, 2.03451};
  localparam realtime PLL_START [2] = '{0.1, 0.4};
  localparam string OCC_NAME [2] = '{"core", "sample"};
  localparam realtime EPS = 1.0e-6;
  localparam realtime NEVER = 1.0e9;

  // Shortest capture per OCC: half a test_clk period and 6.5 PLL cycles, rounded up to 0.1 ns, or
  // whole test_clk cycles when scan_en moves only in the window after a rise.
  localparam realtime LOW_TIME [2] = '{10.9, 18.3};
  localparam int LOW_CYCLES [2] = '{1, 2};
  localparam realtime TESTER_WINDOW = 4.5;

  localparam int M_OFF = 0;                     // mode switch under way, nothing checked
  localparam int M_FOLLOW_PLL = 1;
  localparam int M_FOLLOW_TEST = 2;
  localparam int M_CAPTURE = 3;
  localparam int M_UNKNOWN = 4;                 // select latch not yet opened: X allowed, no edge
  localparam int S_NONE = 0;
  localparam int S_PLL = 1;
  localparam int S_TEST = 2;
  localparam string SOURCE_NAME [3] = '{"none", "PLL", "test_clk"};

  string bench_name;
  realtime dmax;
  realtime spread;
  int errors;
  int shown;
  bit done;

  // CLOCKS
  // Each generator notes the time of an edge before it makes it, so that a check woken by the
  // output in the same time step always sees it.
  logic       test_clk;
  logic       test_clk_run;
  logic       test_clk_park;                    // level while test_clk is stopped
  realtime    test_t [2];                       // last fall, last rise
  realtime    test_next;                        // next tick of the generator
  logic [1:0] pll_clk;
  realtime    pll_t [2][2];

  initial begin
    test_t = '{-NEVER, -NEVER};
    test_clk_run = 1'b0;
    test_clk_park = 1'b1;
    test_clk = 1'b1;
    forever begin
      logic next;
      test_next = $realtime + TEST_PERIOD / 2;
      #(TEST_PERIOD / 2);
      next = test_clk_run ? ~test_clk : test_clk_park;
      if (next !== test_clk) begin
        test_t[next] = $realtime;
        test_clk = next;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pll
    initial begin
      longint n;
      pll_t[i] = '{-NEVER, -NEVER};
      pll_clk[i] = 1'b0;
      n = 0;
      forever begin
        #(PLL_START[i] + n * PLL_PERIOD[i] / 2 - $realtime);
        pll_t[i][!pll_clk[i]] = $realtime;
        pll_clk[i] = !pll_clk[i];
        n++;
      end
    end
  end

  // DUT
  logic       test_mode;
  logic       scan_en;
  logic [1:0] occ_en;
  wire  [1:0] clk_out;

  occ_pair u_dut (
    .core_clk      (pll_clk[0]),
    .sample_clk    (pll_clk[1]),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .occ_core_en   (occ_en[0]),
    .occ_sample_en (occ_en[1]),
    .core_clk_out  (clk_out[0]),
    .sample_clk_out(clk_out[1])
  );

  // CHECK STATE, ONE PER OCC
  int      mode [2];
  realtime strict_after [2];                    // every edge of the followed clock from the first
  realtime strict_from [2];                     // rise at or after strict_after must reach the output
  realtime test_until [2];                      // capture: test_clk edges up to here may still pass
  string   phase_name [2];
  int      expected [2];
  int      pulses [2];
  realtime earliest [2];
  realtime deadline [2];
  logic    out_prev [2];
  realtime last_edge [2];
  int      last_src [2];
  realtime last_src_t [2];
  realtime followed [2][3][2];                  // source time of the last edge passed, per clock and direction
  realtime lag_min [2][3][2];
  realtime lag_max [2][3][2];
  int      edges [2][3];
  realtime width_dev [2];                       // capture pulses: largest |output high - PLL high|
  realtime x_since [2];
  realtime x_time [2];
  int      captures;
  int      minimum_captures;
  realtime minimum_gap [2];                     // last output edge to the select's return, enabled OCC
  int      fall_offsets;
  int      capture_pulses [2];

  task automatic error(input int i, input string message);
    errors++;
    if (shown < 25) begin
      $display("%s %s: %s (%s) at %0.3f ns", bench_name, OCC_NAME[i], message, phase_name[i], $realtime);
      shown++;
    end
  endtask

  // Every edge of the output.
  task automatic out_edge(input int i, input logic v);
    realtime now;
    realtime lag_p;
    realtime lag_t;
    realtime lag;
    realtime src_time;
    realtime other_time;
    bit match_p;
    bit match_t;
    int src;
    int dir;
    now = $realtime;
    if (mode[i] == M_OFF) begin
      out_prev[i] = v;
      last_src[i] = S_NONE;
      last_edge[i] = now;
      return;
    end
    if (v !== 1'b0 && v !== 1'b1) begin
      if (mode[i] != M_UNKNOWN) begin
        error(i, "output unknown");
      end else if (x_since[i] < 0.0) begin
        x_since[i] = now;
      end
      out_prev[i] = v;
      last_src[i] = S_NONE;
      return;
    end
    if (out_prev[i] !== 1'b0 && out_prev[i] !== 1'b1) begin
      if (x_since[i] >= 0.0) begin
        x_time[i] += now - x_since[i];
        x_since[i] = -1.0;
      end
      out_prev[i] = v;
      last_src[i] = S_NONE;
      last_edge[i] = now;
      return;
    end
    if (v === out_prev[i]) begin
      error(i, "zero-width glitch on the output");
      return;
    end
    if (mode[i] == M_UNKNOWN) begin
      error(i, "output edge before the select latch has opened");
      out_prev[i] = v;
      last_src[i] = S_NONE;
      last_edge[i] = now;
      return;
    end

    // SOURCE OF THE EDGE
    dir = v;
    lag_p = now - pll_t[i][dir];
    lag_t = now - test_t[dir];
    match_p = lag_p > -EPS && lag_p < dmax + EPS;
    match_t = lag_t > -EPS && lag_t < dmax + EPS;
    case (mode[i])
      M_FOLLOW_PLL:  src = match_p ? S_PLL : (match_t ? S_TEST : S_NONE);
      M_FOLLOW_TEST: src = match_t ? S_TEST : (match_p ? S_PLL : S_NONE);
      default:       src = (match_t && test_t[dir] <= test_until[i] + EPS) ? S_TEST :
                           (match_p ? S_PLL : (match_t ? S_TEST : S_NONE));
    endcase
    if (src == S_NONE) begin
      error(i, $sformatf("%s output edge %0.3f ns after the PLL's and %0.3f ns after test_clk's last %s edge, ending a %s phase of %0.3f ns: glitch or runt",
                         dir ? "rising" : "falling", lag_p, lag_t, dir ? "rising" : "falling",
                         dir ? "low" : "high", now - last_edge[i]));
      out_prev[i] = v;
      last_src[i] = S_NONE;
      last_edge[i] = now;
      return;
    end
    src_time = src == S_PLL ? pll_t[i][dir] : test_t[dir];
    lag = now - src_time;
    case (mode[i])
      M_FOLLOW_PLL:  if (src != S_PLL) error(i, "test_clk edge at the output");
      M_FOLLOW_TEST: if (src != S_TEST) error(i, "PLL edge at the output");
      M_CAPTURE: begin
        if (src == S_TEST && src_time > test_until[i] + EPS) error(i, "test_clk edge at the output");
        // The PLL pulses start two PLL cycles or more after the last test_clk pulse ends.
        if (src == S_TEST && !dir && src_time + 2 * PLL_PERIOD[i] > earliest[i]) begin
          earliest[i] = src_time + 2 * PLL_PERIOD[i];
        end
      end
      default: ;
    endcase

    // WHOLE PHASES
    // A phase is whole if its clock made no edge of the other direction since the one that began
    // it. A low phase that is not whole (across a mode change, or a capture of the other OCC)
    // must still last half a PLL period, and the second capture pulse must follow the first.
    other_time = src == S_PLL ? pll_t[i][!dir] : test_t[!dir];
    if (last_src[i] == src && other_time == last_src_t[i] && src_time >= last_src_t[i]) begin
      if (!dir && mode[i] == M_CAPTURE && src == S_PLL) begin
        realtime dev;
        dev = (now - last_edge[i]) - (src_time - last_src_t[i]);
        if (dev < 0.0) dev = -dev;
        if (dev > width_dev[i]) width_dev[i] = dev;
      end
    end else if (last_src[i] != S_NONE) begin
      if (!dir && last_src[i] == src) begin
        error(i, $sformatf("high phase of %0.3f ns is not a whole high phase of %s", now - last_edge[i],
                           SOURCE_NAME[src]));
      end else if (!dir) begin
        error(i, $sformatf("high phase begins on %s and ends on %s", SOURCE_NAME[last_src[i]], SOURCE_NAME[src]));
      end else if (mode[i] == M_CAPTURE && src == S_PLL && pulses[i] > 0) begin
        error(i, $sformatf("low phase of %0.3f ns between capture pulses is not a whole low phase of the PLL",
                           now - last_edge[i]));
      end else if (now - last_edge[i] < PLL_PERIOD[i] / 2 - dmax - EPS) begin
        error(i, $sformatf("low phase of %0.3f ns between %s and %s", now - last_edge[i],
                           SOURCE_NAME[last_src[i]], SOURCE_NAME[src]));
      end
    end

    // CAPTURE PULSES
    if (mode[i] == M_CAPTURE && src == S_PLL) begin
      if (dir) begin
        pulses[i]++;
        if (pulses[i] > expected[i]) begin
          error(i, $sformatf("PLL pulse %0d, expected %0d", pulses[i], expected[i]));
        end
        if (pulses[i] == 1 && src_time < earliest[i] - EPS) begin
          error(i, $sformatf("first pulse %0.3f ns after the select turned, less than two PLL cycles",
                             src_time - (earliest[i] - 2 * PLL_PERIOD[i])));
        end
      end else if (now > deadline[i] + EPS) begin
        error(i, $sformatf("pulse %0d ends %0.3f ns after the six PLL cycles and half test_clk period",
                           pulses[i], now - deadline[i]));
      end
    end

    if (lag < lag_min[i][src][dir]) lag_min[i][src][dir] = lag;
    if (lag > lag_max[i][src][dir]) lag_max[i][src][dir] = lag;
    edges[i][src]++;
    followed[i][src][dir] = src_time;
    out_prev[i] = v;
    last_edge[i] = now;
    last_src[i] = src;
    last_src_t[i] = src_time;
  endtask

  // Every edge of a clock: while the output follows that clock, its previous edge must have passed.
  task automatic source_edge(input int i, input int src, input logic v);
    realtime previous;
    if (!((src == S_PLL && mode[i] == M_FOLLOW_PLL) || (src == S_TEST && mode[i] == M_FOLLOW_TEST))) return;
    if (v && strict_from[i] >= NEVER && $realtime >= strict_after[i] - EPS) begin
      strict_from[i] = $realtime;
    end
    previous = src == S_PLL ? pll_t[i][!v] : test_t[!v];
    if (previous >= strict_from[i] - EPS && followed[i][src][!v] < previous - EPS) begin
      error(i, $sformatf("%s %s edge at %0.3f ns did not reach the output", SOURCE_NAME[src],
                         v ? "falling" : "rising", previous));
    end
  endtask

  for (genvar i = 0; i < 2; i++) begin : g_check
    always @(clk_out[i]) out_edge(i, clk_out[i]);
    always @(pll_clk[i]) source_edge(i, S_PLL, pll_clk[i]);
    always @(test_clk) source_edge(i, S_TEST, test_clk);
  end

  // MODE CHANGES
  // Follow a clock: its edges only, whole phases, and every edge from its first rise at or after
  // `after`.
  task automatic follow(input int i, input int src, input realtime after, input string what);
    mode[i] = src == S_PLL ? M_FOLLOW_PLL : M_FOLLOW_TEST;
    strict_after[i] = after;
    strict_from[i] = NEVER;
    phase_name[i] = what;
  endtask

  // The last edges of the followed clock must still pass, within DMAX, unless they came less than
  // DMAX before now, when the mode change may catch them.
  task automatic close_follow(input int i, input int src);
    realtime last [2];
    realtime from;
    realtime limit;
    from = strict_from[i];
    limit = $realtime - dmax - EPS;
    last = src == S_PLL ? pll_t[i] : test_t;
    fork
      begin
        #(dmax + 0.001);
        for (int d = 0; d < 2; d++) begin
          if (last[d] >= from - EPS && last[d] < limit && followed[i][src][d] < last[d] - EPS) begin
            error(i, $sformatf("%s %s edge at %0.3f ns did not reach the output", SOURCE_NAME[src],
                               d ? "rising" : "falling", last[d]));
          end
        end
      end
    join_none
  endtask

  // Mode switches go unchecked. Their windows are printed, so that the run script can tell the
  // timing-check violations in them (test_mode switches asynchronously to the PLL clocks) from
  // the others.
  realtime off_since;

  task automatic set_off();
    off_since = $realtime;
    for (int i = 0; i < 2; i++) begin
      if (mode[i] == M_FOLLOW_PLL) close_follow(i, S_PLL);
      if (mode[i] == M_FOLLOW_TEST) close_follow(i, S_TEST);
      mode[i] = M_OFF;
      phase_name[i] = "mode switch";
    end
  endtask

  task automatic checks_resumed();
    $display("OCC SIM unchecked %0.3f %0.3f", off_since, $realtime);
  endtask

  // One shift, capture and shift sequence. scan_en falls fall_offset after a test_clk rise. It rises
  // rise_offset after the third test_clk rise from there, or exactly low_time after its fall if
  // low_time is above 0. stop_clk parks test_clk low during the capture.
  task automatic capture(input string what, input realtime fall_offset, input realtime rise_offset,
                         input realtime low_time, input bit stop_clk, input logic [1:0] enables);
    realtime t_fall;
    realtime t_switch;
    realtime t_until;
    realtime t_rise;
    realtime t_return;
    occ_en = enables;                           // a test_clk period or more before scan_en falls
    repeat (2) @(posedge test_clk);
    @(posedge test_clk);
    #(fall_offset);
    t_fall = $realtime;
    scan_en = 1'b0;
    if (test_clk === 1'b1) @(negedge test_clk);
    t_switch = $realtime;                       // the select latch is open from here
    // A test_clk pulse whose rise comes within DMAX of the scan_en fall may still pass, if the
    // latch closes before scan_en reaches it, but only whole.
    t_until = t_switch;
    if (test_clk === 1'b0 && test_clk_run && test_next - t_fall < dmax + EPS) begin
      t_until = test_next + TEST_PERIOD / 2;
    end
    for (int i = 0; i < 2; i++) begin
      close_follow(i, S_TEST);
      mode[i] = M_CAPTURE;
      phase_name[i] = $sformatf("%s, scan_en falls %0.3f ns after test_clk rises, occ_en %b", what,
                                fall_offset, enables);
      test_until[i] = t_until;
      pulses[i] = 0;
      expected[i] = enables[i] ? 2 : 0;
      earliest[i] = t_switch + 2 * PLL_PERIOD[i];
      deadline[i] = t_fall + 6 * PLL_PERIOD[i] + TEST_PERIOD / 2 + dmax;
    end
    fork
      begin
        #(t_until - t_switch + dmax + 0.001);
        for (int i = 0; i < 2; i++) begin
          if (clk_out[i] !== 1'b0) error(i, "output not low when the capture starts");
        end
      end
    join_none
    if (stop_clk) begin
      test_clk_park = 1'b0;
      test_clk_run = 1'b0;
    end
    if (low_time > 0.0) begin
      if (t_fall + low_time > $realtime) #(t_fall + low_time - $realtime);
    end else begin
      #(2 * TEST_PERIOD);
      test_clk_run = 1'b1;
      @(posedge test_clk);
      #(rise_offset);
    end
    t_rise = $realtime;
    scan_en = 1'b1;

    // RETURN TO TEST_CLK
    // The select follows scan_en at once while test_clk is low, or else at its next fall. The burst
    // must have ended a PLL cycle before that, because the synchronizer's first stage can take one
    // cycle more to resolve than the simulator shows.
    t_return = test_clk === 1'b0 ? t_rise : test_next;
    #(t_return - t_rise);
    for (int i = 0; i < 2; i++) begin
      if (pulses[i] != expected[i]) begin
        error(i, $sformatf("%0d PLL pulses before the select returned to test_clk, expected %0d", pulses[i],
                           expected[i]));
      end
      if (clk_out[i] !== 1'b0) error(i, "output not low when the select returns to test_clk");
      if (t_return - last_edge[i] < PLL_PERIOD[i] - dmax - EPS) begin
        error(i, $sformatf("last output edge %0.3f ns before the select returned to test_clk, less than the PLL cycle that the synchronizer may add",
                           t_return - last_edge[i]));
      end
      if (low_time > 0.0 && expected[i] > 0 && t_return - last_edge[i] < minimum_gap[i]) begin
        minimum_gap[i] = t_return - last_edge[i];
      end
      capture_pulses[i] += pulses[i];
      follow(i, S_TEST, t_return + dmax + EPS,
             $sformatf("return to shift after %s, scan_en rises %0.3f ns after it fell", what, t_rise - t_fall));
    end

    // A parked test_clk starts again half a period or more after scan_en has risen, so that its
    // first rise does not meet the select on its way to the mux.
    if (!test_clk_run) #(test_next - $realtime + 0.001);
    test_clk_run = 1'b1;
    captures++;
    if (low_time > 0.0) minimum_captures++;
  endtask

  // SEQUENCE
  initial begin
    realtime offsets [$];
    realtime window [$];
    realtime fine_step;
    realtime scan_en_setup;
    realtime minimum_less;
    int n;
    bench_name = PINS_FIRST ? "u_pins_first" : "u_clock_first";
    if (!$value$plusargs("dmax=%f", dmax)) dmax = 0.0;
    if (!$value$plusargs("spread=%f", spread)) spread = 0.0;
    begin
      string sdf;
      if ($value$plusargs("sdf=%s", sdf)) $sdf_annotate(sdf, u_dut);
    end
    errors = 0;
    shown = 0;
    done = 1'b0;
    captures = 0;
    minimum_captures = 0;
    for (int i = 0; i < 2; i++) begin
      mode[i] = M_OFF;
      phase_name[i] = "power-up";
      out_prev[i] = 1'bx;
      last_src[i] = S_NONE;
      x_since[i] = -1.0;
      x_time[i] = 0.0;
      width_dev[i] = 0.0;
      capture_pulses[i] = 0;
      minimum_gap[i] = NEVER;
      for (int s = 0; s < 3; s++) begin
        edges[i][s] = 0;
        for (int d = 0; d < 2; d++) begin
          followed[i][s][d] = -NEVER;
          lag_min[i][s][d] = NEVER;
          lag_max[i][s][d] = -NEVER;
        end
      end
    end

    // POWER-UP
    // test_clk parked high, so the select latches have never been open; the PLL clocks run and
    // every flop and latch is unknown. test_mode at 0 holds the gates open and the muxes on the
    // PLL side, and clears the OCC flops on the PLL clocks.
    test_mode = 1'b0;
    scan_en = 1'bx;
    occ_en = 2'bxx;
    off_since = 0.0;
    #5;
    checks_resumed();
    for (int i = 0; i < 2; i++) follow(i, S_PLL, $realtime, "functional after power-up, test_clk parked high");
    #200;
    scan_en = 1'b1;
    occ_en = 2'b00;

    // ENTRY INTO TEST MODE
    if (!PINS_FIRST) begin
      // test_clk runs first, so the select latches take scan_en; test_mode rises while it is low.
      #7.3;
      test_clk_run = 1'b1;
      for (int i = 0; i < 2; i++) phase_name[i] = "functional, test_clk running, scan_en high";
      #60;
      @(negedge test_clk);
      #2.5;
      set_off();
      test_mode = 1'b1;
      #1;
      checks_resumed();
      for (int i = 0; i < 2; i++) follow(i, S_TEST, $realtime, "shift after test_mode rose");
    end else begin
      // test_mode rises with test_clk still parked high: the select latches still hold their
      // power-up value until test_clk first falls. Unknown is allowed there, edges are not.
      #7.3;
      set_off();
      test_mode = 1'b1;
      #1;
      checks_resumed();
      for (int i = 0; i < 2; i++) begin
        mode[i] = M_UNKNOWN;
        phase_name[i] = "test_mode high, test_clk still parked high";
        if (clk_out[i] !== 1'b0 && clk_out[i] !== 1'b1) x_since[i] = $realtime - 1.0;
      end
      #20;
      test_clk_run = 1'b1;
      @(negedge test_clk);
      #(dmax + 0.001);
      for (int i = 0; i < 2; i++) begin
        if (x_since[i] >= 0.0) begin
          x_time[i] += $realtime - x_since[i];
          x_since[i] = -1.0;
        end
        last_src[i] = S_NONE;
        out_prev[i] = clk_out[i];
        follow(i, S_TEST, $realtime, "shift after test_clk's first fall");
        if (clk_out[i] !== 1'b0) error(i, "output not low after test_clk's first fall");
      end
    end
    repeat (3) @(posedge test_clk);

    // CAPTURES
    capture("first capture", 2.2, 3.1, 0.0, 1'b0, 2'b11);
    for (int k = 0; k < 40; k++) offsets.push_back(0.25 * k);
    offsets.push_back(0.001);
    offsets.push_back(4.999);
    offsets.push_back(5.001);
    offsets.push_back(9.999);
    // +fine_step=NS adds offsets at that step over 0.5 ns on either side of each test_clk edge, so
    // that the fine steps also reach past the scan_en setup window below.
    if ($value$plusargs("fine_step=%f", fine_step)) begin
      for (realtime t = 0.0; t < 0.5; t += fine_step) begin
        offsets.push_back(t);
        offsets.push_back(TEST_PERIOD / 2 - 0.5 + t);
        offsets.push_back(TEST_PERIOD / 2 + t);
        offsets.push_back(TEST_PERIOD - 0.5 + t);
      end
    end

    // scan_en has a setup time to test_clk's rise at the select latches, so +scan_en_setup=NS
    // leaves out the falls in that window before a rise. The constraints keep scan_en within
    // 4.5 ns after the rise, far from it.
    scan_en_setup = 0.0;
    if ($value$plusargs("scan_en_setup=%f", scan_en_setup)) begin
      int kept;
      kept = 0;
      foreach (offsets[k]) begin
        if (offsets[k] < TEST_PERIOD - scan_en_setup) begin
          offsets[kept] = offsets[k];
          kept++;
        end
      end
      $display("scan_en setup window: %0d falls within %0.3f ns before a test_clk rise left out",
               offsets.size() - kept, scan_en_setup);
      while (offsets.size() > kept) void'(offsets.pop_back());
    end
    n = offsets.size();
    fall_offsets = n;
    for (int k = 0; k < n; k++) begin
      for (int e = 0; e < 3; e++) begin
        logic [1:0] enables;
        enables = e == 0 ? 2'b01 : (e == 1 ? 2'b10 : 2'b11);
        capture($sformatf("capture %0d", 3 * k + e), offsets[k], offsets[(17 * k + 5 * e + 3) % n], 0.0,
                (k + e) % 4 == 3, enables);
      end
    end
    capture("capture with both OCCs disabled", 7.7, 1.3, 0.0, 1'b0, 2'b00);

    // SHORTEST CAPTURES
    // Each OCC alone and both together, with scan_en low for exactly the shortest time that the
    // enabled OCCs allow. First whole test_clk cycles, both edges in the tester's window after a
    // rise, then the time in ns with the fall at every offset and the rise wherever it lands, unless
    // that is in the setup window.
    // +minimum_less=NS shortens all of them. A capture left shorter than half a test_clk period is
    // dropped, since its fall may never pass the select latch.
    if (!$value$plusargs("minimum_less=%f", minimum_less)) minimum_less = 0.0;
    foreach (offsets[k]) begin
      if (offsets[k] > 0.0 && offsets[k] <= TESTER_WINDOW) window.push_back(offsets[k]);
    end
    for (int e = 0; e < 3; e++) begin
      logic [1:0] enables;
      int occ;
      enables = e == 0 ? 2'b01 : (e == 1 ? 2'b10 : 2'b11);
      occ = enables[1];                         // the sample OCC needs the longer time
      foreach (window[k]) begin
        realtime low;
        low = LOW_CYCLES[occ] * TEST_PERIOD + window[(7 * k + 3) % window.size()] - window[k] - minimum_less;
        if (low >= TEST_PERIOD / 2) begin
          capture($sformatf("shortest capture, %0.3f ns with both edges in the window", low), window[k], 0.0,
                  low, 1'b0, enables);
        end
      end
      foreach (offsets[k]) begin
        realtime low;
        realtime rise;
        low = LOW_TIME[occ] - minimum_less;
        rise = offsets[k] + low;
        while (rise >= TEST_PERIOD) rise -= TEST_PERIOD;
        if (low >= TEST_PERIOD / 2 && rise < TEST_PERIOD - scan_en_setup) begin
          capture($sformatf("shortest capture, %0.3f ns", low), offsets[k], 0.0, low, (k + e) % 4 == 3,
                  enables);
        end
      end
    end
    repeat (3) @(posedge test_clk);

    // FUNCTIONAL AGAIN
    // Every PLL edge, with scan_en, the enables and test_clk moving.
    @(negedge test_clk);
    #2.5;
    set_off();
    test_mode = 1'b0;
    #1;
    checks_resumed();
    for (int i = 0; i < 2; i++) follow(i, S_PLL, $realtime, "functional after test mode");
    for (int k = 0; k < 24; k++) begin
      #(3.7 + 0.61 * k);
      scan_en = ~scan_en;
      if (k % 3 == 0) occ_en = occ_en + 2'd1;
      if (k == 12) begin
        test_clk_park = 1'b1;
        test_clk_run = 1'b0;
      end
    end
    #50;
    set_off();
    #1;
    checks_resumed();
    done = 1'b1;
  end

endmodule

module occ_tb;

  occ_bench #(.PINS_FIRST(1'b0)) u_clock_first ();
  occ_bench #(.PINS_FIRST(1'b1)) u_pins_first ();

  task automatic summary(input string name, input int captures, input int offsets, input int pulses [2],
                         input realtime lag_min [2][3][2], input realtime lag_max [2][3][2],
                         input int edges [2][3], input realtime width_dev [2], input realtime x_time [2],
                         input int minimum_captures, input realtime minimum_gap [2]);
    localparam string OCC_NAME [2] = '{"core", "sample"};
    localparam string SOURCE_NAME [3] = '{"none", "PLL", "test_clk"};
    $display("%s: %0d captures, scan_en falling at %0d offsets into the test_clk period", name, captures, offsets);
    $display("%s: %0d of them with scan_en low for the shortest time, last pulse ending %0.3f ns (core) and %0.3f ns (sample) or more before the select returned to test_clk",
             name, minimum_captures, minimum_gap[0], minimum_gap[1]);
    for (int i = 0; i < 2; i++) begin
      string line;
      line = $sformatf("%s   %s: %0d capture pulses", name, OCC_NAME[i], pulses[i]);
      for (int s = 1; s < 3; s++) begin
        line = {line, $sformatf(", %0d %s edges", edges[i][s], SOURCE_NAME[s])};
        if (edges[i][s] > 0) begin
          line = {line, $sformatf(" (output delay rise %0.3f-%0.3f, fall %0.3f-%0.3f ns)",
                                  lag_min[i][s][1], lag_max[i][s][1], lag_min[i][s][0], lag_max[i][s][0])};
        end
      end
      line = {line, $sformatf(", capture pulse width off by at most %0.3f ns", width_dev[i])};
      if (x_time[i] > 0.0) line = {line, $sformatf(", unknown for %0.3f ns before test_clk's first fall", x_time[i])};
      $display("%s", line);
    end
  endtask

  // The delay of each kind of edge must stay within the spread, so that no pulse is short.
  function automatic int spread_errors(input string name, input realtime spread,
                                       input realtime lag_min [2][3][2], input realtime lag_max [2][3][2]);
    localparam string OCC_NAME [2] = '{"core", "sample"};
    localparam string SOURCE_NAME [3] = '{"none", "PLL", "test_clk"};
    int count;
    count = 0;
    for (int i = 0; i < 2; i++) begin
      for (int s = 1; s < 3; s++) begin
        for (int d = 0; d < 2; d++) begin
          if (lag_max[i][s][d] - lag_min[i][s][d] > spread + 1.0e-6) begin
            $display("%s %s: %s %s edges reach the output after %0.3f to %0.3f ns, more spread than %0.3f ns",
                     name, OCC_NAME[i], SOURCE_NAME[s], d ? "rising" : "falling",
                     lag_min[i][s][d], lag_max[i][s][d], spread);
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  initial begin
    string run;
    int total;
    if (!$value$plusargs("occ_run=%s", run)) run = "rtl";
    wait (u_clock_first.done && u_pins_first.done);
    $display("OCC SIM run %s: edge tolerance %0.3f ns, delay spread %0.3f ns", run,
             u_clock_first.dmax, u_clock_first.spread);
    summary("u_clock_first", u_clock_first.captures, u_clock_first.fall_offsets, u_clock_first.capture_pulses, u_clock_first.lag_min,
            u_clock_first.lag_max, u_clock_first.edges, u_clock_first.width_dev, u_clock_first.x_time,
            u_clock_first.minimum_captures, u_clock_first.minimum_gap);
    summary("u_pins_first", u_pins_first.captures, u_pins_first.fall_offsets, u_pins_first.capture_pulses, u_pins_first.lag_min,
            u_pins_first.lag_max, u_pins_first.edges, u_pins_first.width_dev, u_pins_first.x_time,
            u_pins_first.minimum_captures, u_pins_first.minimum_gap);
    total = u_clock_first.errors + u_pins_first.errors;
    total += spread_errors("u_clock_first", u_clock_first.spread, u_clock_first.lag_min, u_clock_first.lag_max);
    total += spread_errors("u_pins_first", u_pins_first.spread, u_pins_first.lag_min, u_pins_first.lag_max);
    if (total == 0) begin
      $display("OCC SIM PASS");
    end else begin
      $display("OCC SIM FAIL (%0d errors)", total);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("OCC SIM FAIL (watchdog)");
    $finish;
  end

endmodule
