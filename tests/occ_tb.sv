`timescale 1ns/1ps

module occ_tb;

  // CLOCKS
  localparam realtime TEST_PERIOD = 10.0;
  localparam realtime PLL_PERIOD [2] = '{0.888, 2.034};
  localparam int TRIALS = 40;

  logic       test_clk;
  logic       test_clk_run;
  logic       test_mode;
  logic       scan_en;
  logic [1:0] pll_clk;
  logic [1:0] capture_enable;
  logic [1:0] clk_out;

  initial begin
    test_clk = 1'b1;
    test_clk_run = 1'b0;
    forever begin
      #(TEST_PERIOD / 2);
      if (test_clk_run) begin
        test_clk = ~test_clk;
      end else begin
        test_clk = 1'b0;
      end
    end
  end

  int errors;
  bit checking;                                 // off while test_mode changes

  for (genvar i = 0; i < 2; i++) begin : g_occ
    initial begin
      pll_clk[i] = 1'b0;
      #(0.1 + 0.3 * i);
      forever #(PLL_PERIOD[i] / 2) pll_clk[i] = ~pll_clk[i];
    end

    occ u_occ (
      .pll_clk       (pll_clk[i]),
      .test_clk      (test_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .capture_enable(capture_enable[i]),
      .clk_out       (clk_out[i])
    );

    // PULSE CLASSIFICATION
    // Every high phase must be a whole PLL or test_clk phase, and every low phase
    // at least 40% of the PLL period.
    realtime last_rise;
    realtime last_fall;
    logic previous;
    int pll_pulses;
    int test_pulses;

    initial begin
      last_rise = 0.0;
      last_fall = 0.0;
      previous = 1'bx;
      pll_pulses = 0;
      test_pulses = 0;
    end

    always @(clk_out[i]) begin
      realtime high;
      realtime low;
      if (checking && clk_out[i] !== 1'b0 && clk_out[i] !== 1'b1) begin
        $display("occ %0d: clock unknown at %0t", i, $realtime);
        errors++;
      end
      if (clk_out[i] === 1'b1 && previous === 1'b0) begin
        low = $realtime - last_fall;
        if (checking && low < 0.4 * PLL_PERIOD[i]) begin
          $display("occ %0d: low phase of %0.3f ns at %0t", i, low, $realtime);
          errors++;
        end
      end
      if (clk_out[i] === 1'b0 && previous === 1'b1) begin
        high = $realtime - last_rise;
        last_fall = $realtime;
        if (high >= 0.4 * PLL_PERIOD[i] && high <= 0.6 * PLL_PERIOD[i]) begin
          pll_pulses++;
        end else if (high >= 0.4 * TEST_PERIOD && high <= 0.6 * TEST_PERIOD) begin
          test_pulses++;
        end else if (checking) begin
          $display("occ %0d: high phase of %0.3f ns at %0t", i, high, $realtime);
          errors++;
        end
      end
      if (clk_out[i] === 1'b1) begin
        last_rise = $realtime;
      end
      previous = clk_out[i];
    end
  end

  // HELPERS
  task automatic clear_counts();
    g_occ[0].pll_pulses = 0;
    g_occ[1].pll_pulses = 0;
    g_occ[0].test_pulses = 0;
    g_occ[1].test_pulses = 0;
  endtask

  task automatic expect_counts(input string what, input int pll0, input int pll1, input int test_min);
    if (g_occ[0].pll_pulses != pll0 || g_occ[1].pll_pulses != pll1) begin
      $display("%s: PLL pulses %0d and %0d, expected %0d and %0d", what,
               g_occ[0].pll_pulses, g_occ[1].pll_pulses, pll0, pll1);
      errors++;
    end
    if (g_occ[0].test_pulses < test_min || g_occ[1].test_pulses < test_min) begin
      $display("%s: test_clk pulses %0d and %0d, expected at least %0d", what,
               g_occ[0].test_pulses, g_occ[1].test_pulses, test_min);
      errors++;
    end
  endtask

  // One shift and capture sequence. The scan_en edges fall at the given offsets
  // into the test_clk period, so a sweep covers both phases of test_clk.
  task automatic capture(input string what, input realtime fall_offset, input realtime rise_offset,
                         input bit stop_test_clk, input logic [1:0] enables);
    capture_enable = enables;
    clear_counts();
    repeat (3) @(posedge test_clk);
    @(posedge test_clk);
    #(fall_offset);
    scan_en = 1'b0;
    if (stop_test_clk) begin
      @(negedge test_clk);
      test_clk_run = 1'b0;
    end
    #(2 * TEST_PERIOD);
    test_clk_run = 1'b1;
    @(posedge test_clk);
    #(rise_offset);
    scan_en = 1'b1;
    repeat (3) @(posedge test_clk);
    expect_counts(what, enables[0] ? 2 : 0, enables[1] ? 2 : 0, 2);
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checking = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'bx;
    capture_enable = 2'bxx;

    // Power-up in functional mode with test_clk parked high
    #20;
    clear_counts();
    #200;
    if (g_occ[0].pll_pulses < 220 || g_occ[1].pll_pulses < 96) begin
      $display("functional power-up: PLL pulses %0d and %0d in 200 ns",
               g_occ[0].pll_pulses, g_occ[1].pll_pulses);
      errors++;
    end

    // Functional mode ignores scan_en and test_clk
    scan_en = 1'b1;
    capture_enable = 2'b11;
    test_clk_run = 1'b1;
    clear_counts();
    for (int k = 0; k < 20; k++) begin
      #(3.7 + 0.61 * k);
      scan_en = ~scan_en;
    end
    if (g_occ[0].test_pulses != 0 || g_occ[1].test_pulses != 0) begin
      $display("functional: test_clk reached the output");
      errors++;
    end

    // Enter test mode in shift
    checking = 1'b0;
    scan_en = 1'b1;
    @(negedge test_clk);
    test_mode = 1'b1;
    repeat (3) @(posedge test_clk);
    checking = 1'b1;

    // Captures with scan_en edges swept over the test_clk period
    for (int k = 0; k < TRIALS; k++) begin
      realtime fall_offset;
      realtime rise_offset;
      fall_offset = 0.13 + (TEST_PERIOD / TRIALS) * k;
      rise_offset = 9.87 - (TEST_PERIOD / TRIALS) * k;
      capture($sformatf("capture %0d", k), fall_offset, rise_offset, k % 4 == 3, k % 3 == 2 ? 2'b11 : (k % 2 ? 2'b10 : 2'b01));
    end
    capture("core disabled", 2.2, 7.3, 1'b0, 2'b10);
    capture("both disabled", 6.4, 1.9, 1'b0, 2'b00);

    // Back to functional
    checking = 1'b0;
    @(negedge test_clk);
    test_mode = 1'b0;
    #20;
    checking = 1'b1;
    clear_counts();
    #100;
    if (g_occ[0].pll_pulses < 110 || g_occ[1].pll_pulses < 48 || g_occ[0].test_pulses != 0) begin
      $display("functional after test: PLL pulses %0d and %0d", g_occ[0].pll_pulses, g_occ[1].pll_pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("OCC SIM PASS");
    end else begin
      $error("OCC SIM FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50000;
    $error("OCC SIM FAIL (watchdog)");
    $finish;
  end

endmodule
