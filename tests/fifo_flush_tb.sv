`timescale 1ns/1ps

module fifo_flush_tb;

  localparam realtime WRITE_PERIOD = 0.88889;   // core clock
  localparam realtime READ_PERIOD = 2.03451;    // sample clock
  localparam int SHOW_MAX = 12;                 // errors printed in full, unless +show_errors= says
  localparam int SUBSETS_MAX = 256;             // held-instance patterns, beyond which they are sampled
  localparam int BIT_PATTERNS = 8;              // patterns that hold single bits
  localparam int POINTER_VALUES = 16;
  localparam int WORDS_AFTER = 12;              // words sent through after each flush

  localparam int WRITE_RESET = 0;
  localparam int READ_RESET = 1;
  localparam int BOTH_RESETS = 2;
  localparam int WRITE_DURING_READ = 3;         // write reset while the read side's flush is open
  localparam int KINDS = 4;

  // CLOCKS
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  realtime write_edge = 0.0;
  realtime read_edge = 0.0;

  initial begin
    #0.2;
    forever #(WRITE_PERIOD / 2.0) wr_clk = ~wr_clk;
  end

  initial begin
    #0.55;
    forever #(READ_PERIOD / 2.0) rd_clk = ~rd_clk;
  end

  always @(posedge wr_clk) write_edge = $realtime;
  always @(posedge rd_clk) read_edge = $realtime;

  // DUT
  logic        wr_rst = 1'b1;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        wfull;
  logic [3:0]  wlevel;
  logic        wflush;
  logic        rd_rst = 1'b1;
  logic [31:0] rdata;
  logic        rvalid;
  logic        rpop = 1'b0;

  int push_percent = 0;                         // chance of a word in a write cycle
  int push_budget = 0;                          // words still to offer
  int pop_percent = 0;

  async_fifo #(.WIDTH(32)) dut (
    .wr_clk(wr_clk),
    .wr_rst(wr_rst),
    .wdata (wdata),
    .wvalid(wvalid),
    .wfull (wfull),
    .wlevel(wlevel),
    .wflush(wflush),
    .rd_clk(rd_clk),
    .rd_rst(rd_rst),
    .rdata (rdata),
    .rvalid(rvalid),
    .rpop  (rpop)
  );

  // ERRORS
  int errors = 0;
  int show_max = SHOW_MAX;
  int trials = 0;
  string trial = "power-up";

  function automatic void note_error(string message);
    errors++;
    if (errors <= show_max)
      $display("%t FIFO FLUSH ERROR %s: %s", $realtime, trial, message);
    else if (errors == show_max + 1)
      $display("%t FIFO FLUSH ERROR further errors are counted only", $realtime);
  endfunction

  // SCOREBOARD
  // Words are serial numbers, so none is pushed twice. A reset makes every word in the FIFO losable:
  // the read side may still show it, in order, until the flush has ended on the write side, or lose it.
  // A word pushed while the flush is open is losable too. A read reset loses the words at once, since
  // the read side drops its own view of them.
  int unsigned queue_word [$];                  // pushed and not popped, oldest first
  bit queue_losable [$];
  realtime popped [int unsigned];               // word and the time it was popped
  int entry [int unsigned];                     // memory entry of a word pushed outside a flush
  bit lost [int unsigned];
  int unsigned last_pushed = 0;
  int pushes_since_flush = 0;
  bit flush_open = 1'b1;
  bit flush_seen = 1'b0;
  bit write_in_reset = 1'b0;
  bit read_in_reset = 1'b0;

  function automatic void lose_losable();
    int unsigned words [$];
    bit losable [$];
    foreach (queue_word[i])
      if (queue_losable[i])
        lost[queue_word[i]] = 1'b1;
      else begin
        words.push_back(queue_word[i]);
        losable.push_back(1'b0);
      end
    queue_word = words;
    queue_losable = losable;
  endfunction

  function automatic void begin_flush(bit read_side);
    foreach (queue_losable[i])
      queue_losable[i] = 1'b1;
    if (read_side)
      lose_losable();
    flush_open = 1'b1;
    flush_seen = 1'b0;
  endfunction

  always @(posedge wr_clk) begin
    if (wr_rst && !write_in_reset)
      begin_flush(1'b0);
    write_in_reset = wr_rst;

    // The flush has ended once wflush has risen and fallen with both resets released. A push in the
    // cycle in which wflush is first low again is the first after the flush.
    if (flush_open) begin
      if (wflush === 1'b1)
        flush_seen = 1'b1;
      else if (flush_seen && wflush === 1'b0 && !wr_rst && !rd_rst) begin
        flush_open = 1'b0;
        lose_losable();
        pushes_since_flush = 0;
      end
    end

    if (wvalid && !wfull && !wr_rst) begin
      if (!flush_open)
        entry[wdata] = pushes_since_flush % 8;
      queue_word.push_back(wdata);
      queue_losable.push_back(flush_open);
      last_pushed = wdata;
      pushes_since_flush++;
      push_budget--;
    end
  end

  task automatic check_word(logic [31:0] word, bit pop);
    int found;
    if ($isunknown(word)) begin
      note_error($sformatf("rvalid with unknown data %h", word));
      return;
    end
    if (popped.exists(word)) begin
      note_error($sformatf("rvalid presents word %0d again%s, popped at %0.3f ns", word,
                           entry.exists(word) ? $sformatf(" (memory[%0d])", entry[word]) : "", popped[word]));
      return;
    end
    if (lost.exists(word)) begin
      note_error($sformatf("rvalid presents word %0d, lost in a flush", word));
      return;
    end
    found = -1;
    foreach (queue_word[i])
      if (found < 0 && queue_word[i] == word)
        found = i;
    if (found < 0) begin
      note_error($sformatf("rvalid presents word %0d, never pushed (last pushed %0d)", word, last_pushed));
      return;
    end
    for (int i = 0; i < found; i++) begin
      if (!queue_losable[0])
        note_error($sformatf("rvalid presents word %0d ahead of word %0d", word, queue_word[0]));
      lost[queue_word[0]] = 1'b1;
      void'(queue_word.pop_front());
      void'(queue_losable.pop_front());
    end
    if (pop) begin
      popped[word] = $realtime;
      void'(queue_word.pop_front());
      void'(queue_losable.pop_front());
    end
  endtask

  always @(posedge rd_clk) begin
    if (rd_rst && !read_in_reset)
      begin_flush(1'b1);
    read_in_reset = rd_rst;
    if (!rd_rst) begin
      if ($isunknown(rvalid))
        note_error("rvalid unknown");
      else if (rvalid)
        check_word(rdata, rpop);
    end
  end

  // TRAFFIC
  // Inputs change at the falling edge of their own clock. A word that is not taken is offered again,
  // and no word is offered beyond the budget.
  always @(negedge wr_clk) begin
    wdata = last_pushed + 1;
    wvalid = !wr_rst && push_budget > 0 && int'($urandom_range(99)) < push_percent;
  end

  always @(negedge rd_clk)
    rpop = !rd_rst && int'($urandom_range(99)) < pop_percent;

  task automatic send_words(int count);
    push_budget = count;
    push_percent = 100;
    for (int i = 0; i < 20 * count + 200 && push_budget > 0; i++)
      @(posedge wr_clk);
    if (push_budget > 0)
      note_error($sformatf("%0d of %0d words taken", count - push_budget, count));
    push_budget = 0;
  endtask

  // Every word out, and both sides agree that the FIFO is empty.
  task automatic drain();
    int quiet;
    push_percent = 0;
    pop_percent = 100;
    quiet = 0;
    for (int i = 0; i < 400 && quiet < 4; i++) begin
      @(posedge rd_clk);
      quiet = (queue_word.size() == 0 && rvalid === 1'b0 && wlevel === 4'd0 && !flush_open) ? quiet + 1 : 0;
    end
    pop_percent = 0;
    if (quiet < 4)
      note_error($sformatf("FIFO not empty after draining: %0d words left (first %0d), wlevel %0d, flush %s",
                           queue_word.size(), queue_word.size() != 0 ? queue_word[0] : 0, wlevel,
                           flush_open ? "open" : "ended"));
  endtask

  task automatic wait_flush_end();
    for (int i = 0; i < 400 && flush_open; i++)
      @(posedge wr_clk);
    if (flush_open)
      note_error($sformatf("flush still open 400 write cycles after the resets (wflush %b)", wflush));
  endtask

  // RESETS
  // A reset is taken at an edge whose changes fall within the window before an edge of the other side,
  // so that they race it there.
  function automatic realtime next_after(realtime edge_time, realtime period, realtime after);
    realtime t;
    t = edge_time + period;
    while (t <= after)
      t += period;
    return t;
  endfunction

  task automatic write_reset_at_race(int cycles);
    realtime taken;
    do begin
      @(negedge wr_clk);
      taken = write_edge + WRITE_PERIOD;
    end while (next_after(read_edge, READ_PERIOD, taken) - taken > sync_skew::window - 0.05);
    wvalid = 1'b0;
    wr_rst = 1'b1;
    repeat (cycles) @(negedge wr_clk);
    wr_rst = 1'b0;
  endtask

  task automatic read_reset_at_race(int cycles);
    realtime taken;
    do begin
      @(negedge rd_clk);
      taken = read_edge + READ_PERIOD;
    end while (next_after(write_edge, WRITE_PERIOD, taken) - taken > sync_skew::window - 0.05);
    rpop = 1'b0;
    rd_rst = 1'b1;
    repeat (cycles) @(negedge rd_clk);
    rd_rst = 1'b0;
  endtask

  // SKEW PATTERNS
  // A pattern below the subset count holds every bit of the synchronizers whose bit is set in it, or in
  // a scrambled copy of it where there are too many synchronizers to take every subset. The others
  // hold a scattered half of the bits.
  int subsets;

  function automatic logic [31:0] scramble(int a, int b);
    return 32'(a + 1) * 32'h9E37_79B1 ^ 32'(b + 1) * 32'h85EB_CA6B;
  endfunction

  function automatic void set_pattern(int pattern);
    logic [31:0] subset;
    sync_skew::hold = new[sync_skew::bits];
    if (pattern < subsets) begin
      subset = (subsets == (1 << sync_skew::instance_first.size())) ? 32'(pattern) : scramble(pattern, 0);
      foreach (sync_skew::instance_first[n])
        for (int i = 0; i < sync_skew::instance_width[n]; i++)
          sync_skew::hold[sync_skew::instance_first[n] + i] = subset[n % 32];
    end else
      foreach (sync_skew::hold[i])
        sync_skew::hold[i] = scramble(pattern, i)[17];
  endfunction

  function automatic string held_bits();
    string text;
    string mask;
    bit any;
    text = "";
    foreach (sync_skew::instance_first[n]) begin
      any = 1'b0;
      mask = "";
      for (int i = sync_skew::instance_width[n] - 1; i >= 0; i--) begin
        any |= sync_skew::held(sync_skew::instance_first[n] + i);
        mask = {mask, sync_skew::held(sync_skew::instance_first[n] + i) ? "1" : "0"};
      end
      if (any)
        text = {text, text == "" ? "" : ", ", sync_skew::instance_name[n], " ", mask};
    end
    return text == "" ? "none" : text;
  endfunction

  // TRIALS
  int errors_before = 0;
  int failed_trials = 0;

  // A stale word that was popped leaves the pointers apart, so both sides are reset after a failed
  // trial, without skew, and the next trial starts clean.
  task automatic restart();
    failed_trials++;
    trial = "restart after a failed trial";
    wr_rst = 1'b1;
    rd_rst = 1'b1;
    repeat (4) @(negedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait_flush_end();
    drain();
  endtask

  task automatic run_trial(int kind, int pointer, bit flowing, int pattern);
    string kind_name [KINDS] = '{"write reset", "read reset", "both resets", "write reset in a read flush"};
    int cycles;

    // both pointers to the chosen value, from 0 after the last flush
    sync_skew::release_all();
    if (errors != errors_before)
      restart();
    errors_before = errors;
    pop_percent = 100;
    send_words((pointer - pushes_since_flush % POINTER_VALUES + POINTER_VALUES) % POINTER_VALUES);
    drain();

    set_pattern(pattern);
    trial = $sformatf("%s, pointers at %0d%s, held: %s", kind_name[kind], pointer,
                      flowing ? ", samples flowing" : ", FIFO empty", held_bits());
    trials++;
    if (flowing) begin
      push_budget = 1000;
      push_percent = 80;
      pop_percent = 40;
      repeat (pointer % 5 + 3) @(posedge rd_clk);
    end

    cycles = 1 + pointer % 3;
    case (kind)
      WRITE_RESET: write_reset_at_race(cycles);
      READ_RESET: read_reset_at_race(cycles);
      BOTH_RESETS: begin
        rd_rst = 1'b1;
        write_reset_at_race(cycles);
        repeat (cycles) @(negedge rd_clk);
        rd_rst = 1'b0;
      end
      WRITE_DURING_READ: begin
        read_reset_at_race(cycles);
        repeat (pointer % 4) @(negedge wr_clk);
        write_reset_at_race(cycles);
      end
    endcase

    // words through after the flush
    push_percent = 80;
    pop_percent = 60;
    wait_flush_end();
    send_words(WORDS_AFTER);
    drain();
    sync_skew::release_all();
  endtask

  initial begin
    int patterns;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("show_errors=%d", show_max));
    repeat (8) @(posedge rd_clk);
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    wait_flush_end();
    drain();

    $display("%0d synchronizers, %0d bits:", sync_skew::instance_first.size(), sync_skew::bits);
    foreach (sync_skew::instance_name[n])
      $display("  %s, %0d bits", sync_skew::instance_name[n], sync_skew::instance_width[n]);
    subsets = 1 << sync_skew::instance_first.size();
    if (subsets > SUBSETS_MAX)
      subsets = SUBSETS_MAX;
    patterns = subsets + BIT_PATTERNS;

    for (int pattern = 0; pattern < patterns; pattern++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int pointer = 0; pointer < POINTER_VALUES; pointer++)
          for (int flowing = 0; flowing < 2; flowing++)
            run_trial(kind, pointer, flowing[0], pattern);

    if (errors != errors_before)
      failed_trials++;
    trial = "end";
    $display("%t %0d trials, %0d skew patterns, %0d words popped, %0d lost in flushes", $realtime, trials,
             patterns, popped.num(), lost.num());
    if (failed_trials != 0)
      $display("%0d trials failed", failed_trials);
    if (errors == 0)
      $display("FIFO FLUSH PASS");
    else begin
      $display("FIFO FLUSH FAIL: %0d errors", errors);
      $error("FIFO flush check failed");
    end
    $finish;
  end

endmodule
