diff --git a/rtl/async_fifo.sv b/rtl/async_fifo.sv
index 47226e3..956d12e 100644
--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -18,9 +18,12 @@ module async_fifo #(
 );
 
   // Each reset raises its side's flush request, which stays up until the other
-  // side has acknowledged it. A side holds its pointer at 0 from its own request
-  // until the acknowledge falls again, and while it serves the other side's
-  // request, so both pointers are 0 before either side moves again.
+  // side has acknowledged it. A side clears its pointer only while the other side
+  // masks it: once the acknowledge of its own request has come back, or while it
+  // serves the other side's request. Its request falls a cycle after the pointer
+  // is 0, so the other side sees the pointer settle while it still masks. The
+  // pointer stays 0 until the acknowledge falls again, so both pointers are 0
+  // before either side moves again (specification, section on the FIFO crossing).
 
   logic [WIDTH-1:0] memory [8];
 
@@ -40,6 +43,8 @@ module async_fifo #(
   logic       write_ack;
   logic       read_request_synced;
   logic       read_ack_synced;
+  logic       read_ack_delayed;                 // read_ack_synced a cycle later
+  logic       write_clear;
   logic       push;
 
   logic [3:0] read_binary;
@@ -49,6 +54,8 @@ module async_fifo #(
   logic       read_ack;
   logic       write_request_synced;
   logic       write_ack_synced;
+  logic       write_ack_delayed;                // write_ack_synced a cycle later
+  logic       read_clear;
   logic       read_flush;
 
   // WRITE SIDE
@@ -71,18 +78,24 @@ module async_fifo #(
   assign wlevel = write_binary - gray_to_binary(read_gray_synced);
   assign push = wvalid && !wfull;
 
+  // The read side masks from its acknowledge of this side's request, and from its own
+  // request until this side's acknowledge has fallen.
+  assign write_clear = read_ack_synced || read_request_synced;
+
   always_ff @(posedge wr_clk) begin
     if (wr_rst) begin
       write_request <= 1'b1;
       write_ack <= 1'b0;
+      read_ack_delayed <= 1'b0;
     end else begin
-      write_request <= write_request && !read_ack_synced;
+      write_request <= write_request && !read_ack_delayed;
       write_ack <= read_request_synced;
+      read_ack_delayed <= read_ack_synced;
     end
   end
 
   always_ff @(posedge wr_clk) begin
-    if (wr_rst || wflush) begin
+    if (write_clear) begin
       write_binary <= '0;
       write_gray <= '0;
     end else if (push) begin
@@ -117,18 +130,24 @@ module async_fifo #(
   assign rvalid = !read_flush && (read_gray != write_gray_synced);
   assign rdata = memory[read_binary[2:0]];
 
+  // The write side masks from its acknowledge of this side's request, and from its own
+  // request until this side's acknowledge has fallen.
+  assign read_clear = write_ack_synced || write_request_synced;
+
   always_ff @(posedge rd_clk) begin
     if (rd_rst) begin
       read_request <= 1'b1;
       read_ack <= 1'b0;
+      write_ack_delayed <= 1'b0;
     end else begin
-      read_request <= read_request && !write_ack_synced;
+      read_request <= read_request && !write_ack_delayed;
       read_ack <= write_request_synced;
+      write_ack_delayed <= write_ack_synced;
     end
   end
 
   always_ff @(posedge rd_clk) begin
-    if (rd_rst || read_flush) begin
+    if (read_clear) begin
       read_binary <= '0;
       read_gray <= '0;
     end else if (rpop && rvalid) begin
diff --git a/rtl/descriptor_demux.sv b/rtl/descriptor_demux.sv
index 2cff462..63046b4 100644
--- a/rtl/descriptor_demux.sv
+++ b/rtl/descriptor_demux.sv
@@ -17,6 +17,7 @@ module descriptor_demux
 
   output logic [127:0] weight_data,
   output logic         weight_is_phase,
+  output logic         weight_last,
   output logic         weight_valid,
   input  logic         weight_ready,
 
@@ -44,6 +45,7 @@ module descriptor_demux
   // STREAM ROUTING
   assign weight_data = in_tdata;
   assign weight_is_phase = first_weight;
+  assign weight_last = in_tlast;
   assign weight_valid = (state == WEIGHTS) && in_tvalid;
 
   always_comb begin
diff --git a/rtl/dunstable_ofdm.sv b/rtl/dunstable_ofdm.sv
index 654cf55..7171c5a 100644
--- a/rtl/dunstable_ofdm.sv
+++ b/rtl/dunstable_ofdm.sv
@@ -147,9 +147,12 @@ module dunstable_ofdm
   logic         realigned;
   logic         stream_error;
   logic         saturated_event;
+  logic         precoder_saturated;
+  logic         ifft_saturated;
   logic         demux_realign;
   logic         alloc_realign;
   logic         alloc_stream_error;
+  logic         precoder_stream_error;
   logic [15:0]  transform_cycles;
   logic         transform_cycles_valid;
 
@@ -207,7 +210,7 @@ module dunstable_ofdm
     .core_idle             (core_idle),
     .saturated_event       (saturated_event),
     .realign_event         (demux_realign || alloc_realign),
-    .stream_error_event    (alloc_stream_error),
+    .stream_error_event    (alloc_stream_error || precoder_stream_error),
     .saturated             (saturated),
     .realigned             (realigned),
     .stream_error          (stream_error),
@@ -285,6 +288,7 @@ module dunstable_ofdm
   logic         alloc_reject;
   logic [127:0] weight_data;
   logic         weight_is_phase;
+  logic         weight_last;
   logic         weight_valid;
   logic         weight_ready;
 
@@ -301,6 +305,7 @@ module dunstable_ofdm
     .alloc_reject   (alloc_reject),
     .weight_data    (weight_data),
     .weight_is_phase(weight_is_phase),
+    .weight_last    (weight_last),
     .weight_valid   (weight_valid),
     .weight_ready   (weight_ready),
     .realign        (demux_realign)
@@ -400,6 +405,7 @@ module dunstable_ofdm
     .cfg              (cfg),
     .weight_data      (weight_data),
     .weight_is_phase  (weight_is_phase),
+    .weight_last      (weight_last),
     .weight_valid     (weight_valid),
     .weight_ready     (weight_ready),
     .rd_en            (grid_rd_en),
@@ -423,7 +429,9 @@ module dunstable_ofdm
     .buf_side_state   (buffer_state),
     .buf_fill_done    (buf_fill_done),
     .buf_fill_side    (buf_fill_side),
-    .buf_ctx          (buf_ctx)
+    .buf_ctx          (buf_ctx),
+    .saturated        (precoder_saturated),
+    .stream_error     (precoder_stream_error)
   );
 
   // SAMPLE BUFFERS AND IFFT
@@ -498,11 +506,14 @@ module dunstable_ofdm
     .ifft_addr             (ifft_addr),
     .ifft_wdata            (ifft_wdata),
     .ifft_rdata            (ifft_rdata),
-    .saturated             (saturated_event),
+    .saturated             (ifft_saturated),
     .transform_cycles      (transform_cycles),
     .transform_cycles_valid(transform_cycles_valid)
   );
 
+  // A clip in the precoder or the IFFT sets SATURATED.
+  assign saturated_event = ifft_saturated || precoder_saturated;
+
   // CYCLIC PREFIX AND FIFO
   logic [64:0] fifo_wdata;
   logic        fifo_wvalid;
diff --git a/rtl/occ.sv b/rtl/occ.sv
index 9a083ca..504e31a 100644
--- a/rtl/occ.sv
+++ b/rtl/occ.sv
@@ -54,8 +54,8 @@ module occ (
   // side, whatever the latch or test_clk holds. In test mode the gate is closed
   // except during a burst, and the burst starts only after the select has settled,
   // so the select switches while both mux inputs are low. scan_en must stay low
-  // for six PLL cycles plus half a test_clk period, or the select could return to
-  // test_clk during the burst.
+  // for half a test_clk period plus six and a half PLL cycles, or the select could
+  // return to test_clk during the burst.
   clock_gate u_gate (
     .clk        (pll_clk),
     .enable     (gate_enable),
diff --git a/rtl/precoder.sv b/rtl/precoder.sv
index 40cd6ec..e1e2bf2 100644
--- a/rtl/precoder.sv
+++ b/rtl/precoder.sv
@@ -10,6 +10,7 @@ module precoder
   // weight beats from the descriptor demux
   input  logic [127:0]      weight_data,
   input  logic              weight_is_phase,
+  input  logic              weight_last,
   input  logic              weight_valid,
   output logic              weight_ready,
 
@@ -37,7 +38,11 @@ module precoder
   input  logic [1:0][1:0]   buf_side_state,
   output logic              buf_fill_done,
   output logic              buf_fill_side,
-  output symbol_ctx_t       buf_ctx
+  output symbol_ctx_t       buf_ctx,
+
+  // status
+  output logic              saturated,          // a fold or a port sample was clipped
+  output logic              stream_error        // a descriptor packet ended before its P weight beats
 );
 
   localparam logic [1:0] BUFFER_EMPTY = 2'd0;
@@ -71,6 +76,7 @@ module precoder
   // WEIGHT FIFO
   logic [127:0] head_data;
   logic         head_is_phase;
+  logic         head_last;
   logic         head_valid;
   logic         head_pop;
 
@@ -79,10 +85,12 @@ module precoder
     .rst         (rst),
     .in_data     (weight_data),
     .in_is_phase (weight_is_phase),
+    .in_last     (weight_last),
     .in_valid    (weight_valid),
     .in_ready    (weight_ready),
     .out_data    (head_data),
     .out_is_phase(head_is_phase),
+    .out_last    (head_last),
     .out_valid   (head_valid),
     .out_pop     (head_pop)
   );
@@ -162,6 +170,9 @@ module precoder
   logic        prg_allowed;
   logic        start_prg;
   logic        empty_prg;
+  logic        zero_pending;                    // zero weights due, a cycle after empty_prg
+  logic        packet_ended;                    // the beat last taken ended its packet
+  logic        first_zeroed;                    // PRG 0 zeroed before the descriptor was latched
   logic        take_next;
 
   logic        fold_valid;
@@ -170,14 +181,17 @@ module precoder
   logic        folded_valid;
   logic [3:0]  folded_tag;
   logic [31:0] folded_weight;
+  logic        folded_saturated;
 
   // Only PRG 0 is folded before the symbol's descriptor is latched.
   assign prg_allowed = (state == WALK) ? (prgs_taken != prg_total)
                                        : ((state == WAIT_SIDES) && (prgs_taken == 9'd0));
-  assign start_prg = prg_allowed && !prg_issuing && !prg_in_flight && !next_full && head_valid;
+  assign start_prg = prg_allowed && !prg_issuing && !prg_in_flight && !next_full
+                  && (head_valid || packet_ended);
 
-  // A phase beat where a PRG beat is due means a short packet: its PRGs get zero weights.
-  assign empty_prg = start_prg && head_is_phase;
+  // Once the packet's tlast has been taken, each PRG still due gets zero weights at once, so a
+  // short packet never waits for the next packet's phase beat.
+  assign empty_prg = start_prg && packet_ended;
 
   // Stray weight beats ahead of a phase beat are dropped.
   assign head_pop = ((state == SETUP_PHASE) && head_valid)
@@ -189,6 +203,32 @@ module precoder
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      packet_ended <= 1'b0;
+    end else if (head_pop) begin
+      packet_ended <= head_last;
+    end
+  end
+
+  // SHORT PACKET
+  // A PRG zeroed in the walk lies within the carrier's P. PRG 0 is zeroed before the descriptor
+  // is latched, so it counts in the walk's first cycle, where prg_total shows whether the carrier
+  // has a PRG at all (P is 0 when CARRIER_RBS is 0).
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_zeroed <= 1'b0;
+      stream_error <= 1'b0;
+    end else begin
+      if (empty_prg && state == WAIT_SIDES) begin
+        first_zeroed <= 1'b1;
+      end else if (state == WALK) begin
+        first_zeroed <= 1'b0;
+      end
+      stream_error <= (state == WALK) && (empty_prg || (first_zeroed && prg_total != 9'd0));
+    end
+  end
+
   assign fold_valid = (state == SETUP_FOLD) || prg_issuing;
 
   always_comb begin
@@ -202,15 +242,16 @@ module precoder
   end
 
   precoder_phase_multiplier u_phase_multiplier (
-    .clk       (clk),
-    .rst       (rst),
-    .in_valid  (fold_valid),
-    .in_tag    (fold_tag),
-    .in_weight (fold_weight),
-    .phase     (phase),
-    .out_valid (folded_valid),
-    .out_tag   (folded_tag),
-    .out_weight(folded_weight)
+    .clk          (clk),
+    .rst          (rst),
+    .in_valid     (fold_valid),
+    .in_tag       (fold_tag),
+    .in_weight    (fold_weight),
+    .phase        (phase),
+    .out_valid    (folded_valid),
+    .out_tag      (folded_tag),
+    .out_weight   (folded_weight),
+    .out_saturated(folded_saturated)
   );
 
   always_ff @(posedge clk) begin
@@ -220,7 +261,10 @@ module precoder
     if (folded_valid && folded_tag == TAG_IDENTITY) begin
       identity_folded <= folded_weight;
     end
-    if (empty_prg) begin
+    // The zero weights are written a cycle after empty_prg, which keeps its deep terms off the
+    // weight registers. The walk takes a set no sooner than two cycles after next_full rises.
+    zero_pending <= empty_prg;
+    if (zero_pending) begin
       for (int i = 0; i < 4; i++) begin
         next_weights[i] <= '0;
       end
@@ -548,25 +592,35 @@ module precoder
 
   logic [31:0] sample0;
   logic [31:0] sample1;
+  logic        sample0_saturated;
+  logic        sample1_saturated;
+  logic [2:0]  tail_valid;
 
   precoder_port_combiner u_port0 (
-    .clk    (clk),
-    .weight0(d_weights[0]),
-    .weight1(d_weights[1]),
-    .code0  (d_code0),
-    .code1  (d_code1),
-    .sample (sample0)
+    .clk         (clk),
+    .weight0     (d_weights[0]),
+    .weight1     (d_weights[1]),
+    .code0       (d_code0),
+    .code1       (d_code1),
+    .scaled_valid(tail_valid[1]),
+    .sample      (sample0),
+    .saturated   (sample0_saturated)
   );
 
   precoder_port_combiner u_port1 (
-    .clk    (clk),
-    .weight0(d_weights[2]),
-    .weight1(d_weights[3]),
-    .code0  (d_code0),
-    .code1  (d_code1),
-    .sample (sample1)
+    .clk         (clk),
+    .weight0     (d_weights[2]),
+    .weight1     (d_weights[3]),
+    .code0       (d_code0),
+    .code1       (d_code1),
+    .scaled_valid(tail_valid[1]),
+    .sample      (sample1),
+    .saturated   (sample1_saturated)
   );
 
+  // Each flag is registered with its stage's result and counts only for a valid one.
+  assign saturated = folded_saturated || sample0_saturated || sample1_saturated;
+
   // FILL PLACEMENT
   // Bit 0 of a bin is the top lane bit of the fill layout, so the two bins of a pair share
   // bank, address and the two low lane bits.
@@ -581,7 +635,6 @@ module precoder
   assign e_lane = position_lane(fill_form, e_bin);
 
   // COMBINER DELAY (stages F to H)
-  logic [2:0] tail_valid;
   logic [2:0] tail_last;
   logic [2:0] tail_odd;
   logic [2:0] tail_bank;
diff --git a/rtl/precoder_phase_multiplier.sv b/rtl/precoder_phase_multiplier.sv
index e2b74ea..e0b3821 100644
--- a/rtl/precoder_phase_multiplier.sv
+++ b/rtl/precoder_phase_multiplier.sv
@@ -8,7 +8,8 @@ module precoder_phase_multiplier (
   input  logic [31:0] phase,
   output logic        out_valid,
   output logic [3:0]  out_tag,
-  output logic [31:0] out_weight
+  output logic [31:0] out_weight,
+  output logic        out_saturated             // out_weight was clipped, with out_valid
 );
 
   // Every 16 x 16 product is taken as four 8 x 8 products on the operand bytes,
@@ -103,9 +104,14 @@ module precoder_phase_multiplier (
     end
   endfunction
 
+  function automatic logic clips(input logic signed [19:0] value);
+    return (value > 20'sd32767) || (value < -20'sd32768);
+  endfunction
+
   always_ff @(posedge clk) begin
     out_weight <= {saturate(i_scaled), saturate(q_scaled)};
     out_tag <= tag4;
+    out_saturated <= valid4 && (clips(i_scaled) || clips(q_scaled));
   end
 
   // VALID CHAIN
diff --git a/rtl/precoder_port_combiner.sv b/rtl/precoder_port_combiner.sv
index bae7260..659b264 100644
--- a/rtl/precoder_port_combiner.sv
+++ b/rtl/precoder_port_combiner.sv
@@ -5,7 +5,9 @@ module precoder_port_combiner (
   input  logic [31:0] weight1,                  // w_p1 {I, Q}
   input  logic [15:0] code0,                    // layer 0 {I, Q}
   input  logic [15:0] code1,                    // layer 1 {I, Q}
-  output logic [31:0] sample
+  input  logic        scaled_valid,             // stage 3 holds a bin
+  output logic [31:0] sample,
+  output logic        saturated                 // sample was clipped, with the sample
 );
 
   // Each 16 x 8 product is taken as two 8 x 8 products on the weight bytes,
@@ -92,8 +94,13 @@ module precoder_port_combiner (
     end
   endfunction
 
+  function automatic logic clips(input logic signed [17:0] value);
+    return (value > 18'sd32767) || (value < -18'sd32768);
+  endfunction
+
   always_ff @(posedge clk) begin
     sample <= {saturate(scaled_i), saturate(scaled_q)};
+    saturated <= scaled_valid && (clips(scaled_i) || clips(scaled_q));
   end
 
 endmodule
diff --git a/rtl/weight_fifo.sv b/rtl/weight_fifo.sv
index 93aa986..e76b542 100644
--- a/rtl/weight_fifo.sv
+++ b/rtl/weight_fifo.sv
@@ -5,16 +5,19 @@ module weight_fifo (
 
   input  logic [127:0] in_data,
   input  logic         in_is_phase,
+  input  logic         in_last,                  // the beat ends its descriptor packet
   input  logic         in_valid,
   output logic         in_ready,
 
   output logic [127:0] out_data,
   output logic         out_is_phase,
+  output logic         out_last,
   output logic         out_valid,
   input  logic         out_pop
 );
 
   logic [128:0] entry [4];
+  logic [3:0]   entry_last;                     // tlast of each entry
   logic [1:0]   write_index;
   logic [1:0]   read_index;
   logic [2:0]   count;
@@ -27,11 +30,13 @@ module weight_fifo (
   assign pop = out_pop && out_valid;
 
   assign {out_is_phase, out_data} = entry[read_index];
+  assign out_last = entry_last[read_index];
 
   // STORAGE
   always_ff @(posedge clk) begin
     if (push) begin
       entry[write_index] <= {in_is_phase, in_data};
+      entry_last[write_index] <= in_last;
     end
   end
 
diff --git a/tb/README.rst b/tb/README.rst
index 2c8903e..137df19 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,7 +12,7 @@ Checks in every run
 - Samples are never closer than R sample clocks. In the sustained runs every slot from the first sample of a case to its last carries one, and ``UNDERFLOW`` reads 0 at the end.
 - Every ring frame comes back on consecutive cycles, with ``done`` set and a fixed latency, and ``ring_out_valid`` mirrors ``ring_in_valid`` at that latency.
 - ``scan_out`` is 0 at every test clock edge while ``test_mode`` is 0.
-- ``SATURATED`` reads 0 after every case, since no case saturates.
+- ``SATURATED`` reads 0 after every case but the ``sat_`` cases, which are the only ones that saturate.
 - Every accepted apply reads ``apply_busy`` 1 in a STATUS read sent right behind the write, polls it to 0, and then finds ``apply_refused`` and both apply-needed bits at 0.
 - ``core_idle`` stays low while the last symbol of a case plays and is high only once at most 16 samples remain.
 - A watchdog, extended with each case by three times its output time, ends a stuck run.
@@ -35,8 +35,8 @@ Runs
      - the 512-point case, then the large one
      - sustained play of both, with a stop (``run`` 0, ``core_idle``) and a new apply in between
    * - ``+test=mixed``
-     - ``mixed``
-     - sustained play
+     - ``mixed``, then ``sat_precoder``, ``sat_precoder_port1``, ``sat_phase`` and ``sat_ifft``
+     - sustained play; each ``sat_`` case clips in one stage alone (the precoder, the phase fold or the IFFT), starts with ``SATURATED`` at 0, sets it by the end, and ``clear`` holds it at 0, where it stays once ``clear`` is released
    * - ``+test=core_reset``
      - ``short``
      - three core resets mid-symbol at different offsets from the clock edge; ``tready`` low from the third edge after the fall until the third edge after the release and high after it, so the beat offered in the first cycle after release waits; ``core_apply_needed`` set and ``sample_apply_needed`` still clear, since a core reset leaves the sample copy alone; restart with a ``tlast`` beat on each stream, apply and ``run``, and whole symbols from the restart symbol on
@@ -47,8 +47,8 @@ Runs
      - ``short``
      - ring reset mid-traffic after one apply and again after two; output matches until it stops at a symbol boundary; staged settings and ``CONTROL`` read their reset values; a frame in the first cycle after release is not served; ``ring_out_valid`` low during the reset; ``run`` alone then finishes the case with the settings applied before
    * - ``+test=backpressure``
-     - ``short``, then ``surplus``
-     - random gaps and bursts on both streams, waiting beats held; a repeated RE packet, a repeated descriptor packet and one surplus RE beat are dropped without changing the output; the RE drop sets ``REALIGNED`` while the descriptor copy is held back, ``clear`` then holds it at 0, and the descriptor drop sets it again; the surplus beat sets ``STREAM_ERROR``; then in each descriptor packet PRG beat 8 is held until the precoder waits for it and beats 9 to 14 follow one every 25 core cycles, one more than a 2-RB PRG's bins, so that the walk stalls for exactly one cycle before each of those PRGs and the precoder defers a buffer write behind the next pair's read; the packet's last PRG beat is held until the precoder waits for it, and its surplus weight beat follows at a delay that steps across the end of the precoder's walk from packet to packet; sustained play, no status bit set
+     - ``short``, then ``surplus``, ``short_desc``, ``no_prg`` and ``long_desc``
+     - random gaps and bursts on both streams, waiting beats held; a repeated RE packet, a repeated descriptor packet and one surplus RE beat are dropped without changing the output; the RE drop sets ``REALIGNED`` while the descriptor copy is held back, ``clear`` then holds it at 0, and the descriptor drop sets it again; the surplus beat sets ``STREAM_ERROR``; then in each descriptor packet PRG beat 8 is held until the precoder waits for it and beats 9 to 14 follow one every 25 core cycles, one more than a 2-RB PRG's bins, so that the walk stalls for exactly one cycle before each of those PRGs and the precoder defers a buffer write behind the next pair's read; the packet's last PRG beat is held until the precoder waits for it, and its surplus weight beat follows at a delay that steps across the end of the precoder's walk from packet to packet; sustained play, no status bit set; then ``short_desc``, whose last packet has 5 of its 8 PRG beats, ``no_prg``, whose carrier has no RB and so no PRG, and ``long_desc``, whose packets carry 5 to 9 beats beyond their PRGs, each with ``run`` dropped once the symbol before the last has started to play: the last symbol still plays whole without a further packet, ``core_idle`` rises only with at most 16 samples left, the next apply is accepted, ``STREAM_ERROR`` reads 1 after ``short_desc`` and 0 after the others, and no other status bit is set; each wait is bounded, and a core reset frees a block left busy
    * - ``+test=underflow``
      - ``short``
      - streams stalled after symbol 0: no sample in the gap, ``UNDERFLOW`` 0 before and 1 during it, ``clear`` holds it and ``IFFT_CYCLES`` at 0, output resumes with symbol 1 and no further underflow
@@ -61,6 +61,40 @@ Runs
 
 A run ends with ``BENCH PASS`` or ``BENCH FAIL``. Mismatches print the run, case, sample index, symbol, port, expected and received value; the first twelve errors are printed and the rest counted.
 
+FIFO flush check
+----------------
+
+``tests/fifo_flush_tb.sv`` runs the clock-crossing FIFO (``async_fifo``) alone, at the core and sample clock periods, with ``tests/sync_2ff_skew.sv`` in place of ``rtl/sync_2ff.sv``. The model's first stage can hold any chosen bit back by one cycle, but only a bit that changed less than 0.8 ns before the sampling edge, which is shorter than either clock period. A held bit therefore resolves late, as a metastable first stage that settled to its old value would, and the model shows only values that the real synchronizer can show.
+
+Each trial sets both pointers to one value, holds a pattern of synchronizer bits, and takes a reset at an edge whose changes race an edge of the other side. The patterns hold every subset of the synchronizers whole, then scattered single bits. The resets are a write reset, a read reset, both together, and a write reset while the read side's flush is open, each with the FIFO empty and with words flowing, for all 16 pointer values.
+
+Every word is a serial number. A word that ``rvalid`` presents must be the oldest word pushed and not yet popped. Words in the FIFO when a reset starts, and words pushed during the flush, may still appear in order until ``wflush`` has fallen again, or be lost. After a read reset they are lost at once. A word popped before, a word lost in a flush, a word never pushed and unknown data all fail the trial, and so does a flush that never ends or a FIFO that does not drain. After a failed trial both sides are reset without skew, so that each trial starts clean.
+
+``make fifo-flush FIFO=FILE`` runs it on the FIFO in ``FILE`` (``rtl/async_fifo.sv`` by default) and prints ``FIFO FLUSH PASS`` or ``FIFO FLUSH FAIL``. The check fails on release 1.1's FIFO: its write reset clears the write pointer at the edge on which the flush request rises, so with the request held back a cycle and the pointer not, ``rvalid`` presents a word that was popped before, for every pointer value but 0.
+
+Faults of release 1.1
+---------------------
+
+``make fault-tests`` plays the bench runs ``mixed`` and ``backpressure`` and the FIFO flush check on the RTL in ``rtl/`` and requires each check below to fail, printing the line of each. On release 1.1's RTL all eleven fail. The target plays the bench runs in the simulator, and ``make fault-tests BENCH_SIMULATOR=verilator`` plays them in Verilator.
+
+.. list-table::
+   :header-rows: 1
+
+   * - fault
+     - run
+     - failing checks
+   * - ``SATURATED`` misses clipping in the precoder
+     - ``mixed``
+     - ``sat_precoder``, ``sat_precoder_port1`` and ``sat_phase`` leave ``SATURATED`` at 0
+   * - a short descriptor packet holds its symbol until the next packet
+     - ``backpressure``
+     - the last symbol of ``short_desc`` and of ``no_prg`` never plays, ``core_idle`` stays low and the next apply is refused; ``short_desc`` leaves ``STREAM_ERROR`` at 0
+   * - the FIFO can send a stale sample after a write-side reset
+     - FIFO flush check
+     - ``rvalid`` presents a word popped before, with the FIFO empty and the flush request held back a cycle
+
+``sat_ifft`` and ``long_desc`` pass on release 1.1 as well, and any other failing check of the two runs fails the target.
+
 Running
 -------
 
diff --git a/tb/dunstable_ofdm_tb.sv b/tb/dunstable_ofdm_tb.sv
index 4362c3d..0cb9e68 100644
--- a/tb/dunstable_ofdm_tb.sv
+++ b/tb/dunstable_ofdm_tb.sv
@@ -9,7 +9,7 @@ module dunstable_ofdm_tb;
   localparam int RE_MAX = 65536;
   localparam int OUT_MAX = 131072;
   localparam int SYMBOL_MAX = 64;
-  localparam int SHOW_MAX = 12;                 // errors printed in full
+  localparam int SHOW_MAX = 12;                 // errors printed in full, unless +show_errors= says
 
   // CLOCK PERIODS, NS
   localparam real SAMPLE_PERIOD = 2.03451;
@@ -161,14 +161,15 @@ module dunstable_ofdm_tb;
 
   // ERROR LOG
   int errors = 0;
+  int show_max = SHOW_MAX;
   string test_name = "workload";
   bit checks_on = 1'b0;                         // set once the first reset has acted
 
   function automatic void note_error(string message);
     errors++;
-    if (errors <= SHOW_MAX)
+    if (errors <= show_max)
       $display("%t ERROR %s", $realtime, message);
-    else if (errors == SHOW_MAX + 1)
+    else if (errors == show_max + 1)
       $display("%t ERROR further errors are counted only", $realtime);
   endfunction
 
@@ -872,10 +873,10 @@ module dunstable_ofdm_tb;
     wait_core_idle();
   endtask
 
-  task automatic finish_case(bit sustained);
+  task automatic finish_case(bit sustained, bit saturating = 1'b0);
     stop_after_case();
     read_status();
-    if (status[SATURATED] !== 1'b0)
+    if (!saturating && status[SATURATED] !== 1'b0)
       note_error($sformatf("%s: SATURATED set on case %s: STATUS %04h", test_name, case_name, status));
     if (sustained && status[UNDERFLOW] !== 1'b0)
       note_error($sformatf("%s: UNDERFLOW set while playing case %s: STATUS %04h", test_name, case_name, status));
@@ -1249,6 +1250,109 @@ module dunstable_ofdm_tb;
     finish_case(1);
   endtask
 
+  task automatic clear_sticky_bits();
+    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
+    ring_wait(8);
+    ring_write(REG_CONTROL, control_value);
+    ring_wait(8);
+  endtask
+
+  // SATURATION
+  // Each case clips in one stage alone: the phase fold, the precoder or the IFFT. The sticky bit must be
+  // set once the case has played, and clear must take it back to 0.
+  task automatic test_saturation(string name, string stage);
+    clear_sticky_bits();
+    expect_status(SATURATED, 0, $sformatf("%s: before case %s", test_name, name));
+    start_case(name, 1);
+    finish_case(1, 1);
+    if (status[SATURATED] !== 1'b1)
+      note_error($sformatf("%s: case %s saturates in the %s, but SATURATED reads 0: STATUS %04h", test_name, name,
+                           stage, status));
+    ring_write(REG_CONTROL, control_value | CONTROL_CLEAR);
+    ring_wait(8);
+    expect_status(SATURATED, 0, $sformatf("%s: case %s, while clear is held", test_name, name));
+    ring_write(REG_CONTROL, control_value);
+    ring_wait(8);
+    expect_status(SATURATED, 0, $sformatf("%s: case %s, after clear", test_name, name));
+  endtask
+
+  // DESCRIPTOR PACKET LENGTH
+  // run falls once the symbol before the last has started to play. By then the allocator has taken the
+  // last symbol, which must still play whole; core_idle must rise after it, and the next apply must be
+  // accepted. A block that waits for the next packet to end a short one holds that symbol for good, so
+  // each wait here has a time limit, and a core reset then frees the block for the next test.
+  task automatic play_to_stop(string name, bit stream_error, string what);
+    realtime limit;
+    bit idle;
+    clear_sticky_bits();
+    load_case(name);
+    configure_case();
+    apply_settings();
+    begin_output(0, 1);
+    start_streams(0);
+    set_run(1);
+    limit = $realtime + 2.0 * out_count * case_rate * SAMPLE_PERIOD * 1ns + 20us;
+    while ((out_position <= out_start[symbol_count - 2] || desc_next < desc_count || re_next < re_count)
+           && $realtime < limit)
+      @(posedge sample_clk);
+    set_run(0);
+
+    // every sample, then core_idle
+    read_status();
+    while (status[CORE_IDLE] !== 1'b1 && out_position < out_count && $realtime < limit)
+      read_status();
+    if (status[CORE_IDLE] === 1'b1 && out_count - out_position > 16)
+      note_error($sformatf("%s: %s: core_idle high with %0d samples of case %s still to come", test_name, what,
+                           out_count - out_position, case_name));
+    while (out_position < out_count && $realtime < limit)
+      @(posedge sample_clk);
+    if (out_position < out_count)
+      note_error($sformatf("%s: %s: %0d of %0d samples of case %s sent, symbol %0d of %0d never finished",
+                           test_name, what, out_position, out_count, case_name, symbol_of(out_position),
+                           symbol_count));
+    idle = 1'b0;
+    while (!idle && $realtime < limit) begin
+      read_status();
+      idle = status[CORE_IDLE] === 1'b1;
+    end
+    if (!idle)
+      note_error($sformatf("%s: %s: core_idle stays low after run fell: STATUS %04h", test_name, what, status));
+    if (status[STREAM_ERROR] !== stream_error)
+      note_error($sformatf("%s: %s: STREAM_ERROR reads %b, expected %b: STATUS %04h", test_name, what,
+                           status[STREAM_ERROR], stream_error, status));
+    if (status[SATURATED] !== 1'b0 || status[UNDERFLOW] !== 1'b0 || status[REALIGNED] !== 1'b0)
+      note_error($sformatf("%s: %s: SATURATED, UNDERFLOW or REALIGNED set: STATUS %04h", test_name, what, status));
+    if (desc_next != desc_count || re_next != re_count)
+      note_error($sformatf("%s: %s: %0d of %0d descriptor and %0d of %0d RE beats taken", test_name, what,
+                           desc_next, desc_count, re_next, re_count));
+
+    // the next apply
+    request_apply();
+    if (status[APPLY_REFUSED] !== 1'b0)
+      note_error($sformatf("%s: %s: the apply after the case was refused: STATUS %04h", test_name, what, status));
+    $display("%t case %s played, %0d samples compared, %0d mismatches so far", $realtime, case_name,
+             samples_compared, mismatches);
+    if (!idle)
+      recover_core();
+  endtask
+
+  task automatic recover_core();
+    monitor_mode = IGNORE;
+    core_rst_n = 1'b0;
+    repeat (8) @(posedge core_clk);
+    core_rst_n = 1'b1;
+    open_streams();
+    wait_core_idle();
+    $display("%t core reset to free the block", $realtime);
+  endtask
+
+  // A long packet sets no status bit, and its surplus beats are dropped.
+  task automatic test_descriptor_lengths();
+    play_to_stop("short_desc", 1, "short descriptor packets");
+    play_to_stop("no_prg", 0, "a carrier with no PRG");
+    play_to_stop("long_desc", 0, "long descriptor packets");
+  endtask
+
   task automatic test_underflow(string name);
     logic [15:0] cycles;
     load_case(name);
@@ -1838,6 +1942,7 @@ module dunstable_ofdm_tb;
     $timeformat(-9, 3, " ns", 14);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("show_errors=%d", show_max));
     $display("%t test %s, core clock %0.5f ns", $realtime, test_name, core_period);
     power_on_reset();
     open_streams();
@@ -1846,13 +1951,20 @@ module dunstable_ofdm_tb;
       "scs15": test_spacing("scs15_512", "scs15_4096");
       "scs30": test_spacing("scs30_512", "scs30_4096");
       "scs120": test_spacing("scs120_512", "scs120_2048");
-      "mixed": play_case("mixed", 1);
+      "mixed": begin
+        play_case("mixed", 1);
+        test_saturation("sat_precoder", "precoder");
+        test_saturation("sat_precoder_port1", "precoder");
+        test_saturation("sat_phase", "phase fold");
+        test_saturation("sat_ifft", "IFFT");
+      end
       "core_reset": test_core_reset();
       "sample_reset": test_sample_reset();
       "ring_reset": test_ring_reset("short");
       "backpressure": begin
         test_backpressure("short");
         test_surplus_weights("surplus");
+        test_descriptor_lengths();
       end
       "underflow": test_underflow("short");
       "ring": test_ring();
