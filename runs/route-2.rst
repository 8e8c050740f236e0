Routed runs 2 to 4
==================

Route-2 and route-3 took the fixes of route-1 through the flow and a whole sign-off run each. Both reach GDS in about 5 minutes on four threads; a whole sign-off run takes about 70 minutes.

What changed and what it gave
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result in sign-off
   * - route-2
     - scan_in bounded by one test_clk period outside shift, scan_out in capture likewise; ``test_mode`` tree; a buffer at every port
     - setup misses at the scan ports gone; port buffers pass; slew still 42 pins over (466 to 480 ps at SS); new hold misses in shift on the sample FIFO synchronizer (-20 ps at FF); the scan_in crossing entry matched nothing; ``rtl`` failed on 930 unpaired registers; ``test_modes`` failed at gate level
   * - route-3
     - a buffer beside each group of clock pins ahead of the trees; a port entry for scan_in's functional budget
     - clock-pin slew at TT passes; the other misses of route-2 remain
   * - route-4
     - upper scan_en levels at six loads; repair with the case analysis on ``test_mode`` and ``scan_en`` lifted after the OCC moves; an ECO stage that repairs hold with the shift constraints (128 hold buffers for a worst of -17 ps)
     - sign-off timing checks only (structure and crossings pass; slack, electrical and clocks had not finished when this record was written)

The routed design of route-3 at SS, from ``make clock-report`` and ``make vt-share``:

::

  clock        flops   skew insertion from port min/mean/max          SRAMs min/max
  core_clk     13820   25.3     250.3      283.2/295.1/308.6            282.3/303.7
  sample_clk     113    3.0     109.1      151.7/153.3/154.7                      -
  vt_share: PASS SLVT 4.7 % of 91573 cells

Causes
------

- The constant test controls are invisible to repair: ``test_mode`` and ``scan_en`` are held by case analysis in every mode, so repair never buffers the nets behind them. The clock-tree stage then moves the OCCs to their sinks' centroid, which stretches the nets to the gates' SE pins.
- The flow repairs hold in functional mode only. In scan shift every flop runs on test_clk, so a synchronizer's first stage sees a same-clock hold check from the other domain's flop.
- The RTL reader flattens multi-dimensional registers one index shallower than synthesis names them, so the register-by-register comparison cannot pair them; the equivalence checker proves the placed netlist equal to the RTL.
- The final netlist's scan flops took ``scan_en`` directly, so a toggling ``scan_en`` with ``test_mode`` at 0 shifted the chains. The testbench's ``test_modes`` run found this at gate level; the scan enable is now ``scan_en`` AND ``test_mode`` (route-5).

Route-3 verdict
---------------

::

  SIGNOFF FAIL dunstable_ofdm (not signed off): 21 passed; failed: gatesim, rtl, crossings, ir, slack, electrical
  fail drop/VSS: 10.91 % (at most 3), 68.7 mV at clkbuf_4_7__f_u_core_occ_u_mux_clk_out (145.26, 101.52)

The VSS drop is new in route-3: the tree builder put a BUFx16f clock buffer in the 15 um row strip between the south SRAM band and the keep-out, whose M1 and M2 rails reach the straps only weakly. In route-1 the same buffer stood east of the keep-out and the worst VSS drop was 2.63%. Blocking the strips, as the plan allows, or adding straps over them is the next change.

Route-5 (commit d10623d) adds the gated scan enable to route-4; its own checks pass (scan shift, clock report with 26.8 ps core skew and 231.4 ps insertion, SLVT 5.8%).

Route-5 partial sign-off
------------------------

Sign-off's slack, electrical and clocks checks on route-5's ECO database (``--only slack,electrical,clocks``):

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/SS: 11 pins over; worst _110441_/A 0.513 ns (at most 0.32), u_sample_occ.u_gate.u_icg/SE 0.5127 ns (at most 0.32)
  PASS  slack        54 of 54 items passed

Setup and hold now pass in every mode and corner. The remaining slew misses are on ~test_mode, which reaches both OCC gates' SE pins across the die and was repaired only in the clock-tree stage, before routing lengthened it.

Routes 6 and 7
--------------

Route-6 blocked the row strips between the SRAM bands and the keep-out. Its placement read -182 ps with ideal clocks (the precoder's cells spread when the strips went), and after the tree and routing setup was met by 16.4 ps and hold by 6.7 ps in the flow's timer. Route-7 added the repair of the constant test nets at the routing and ECO stages; at global route it found and fixed 5 slew violations, and the routed design met setup by 11.6 ps and hold by 7.0 ps in the flow's timer. Neither has had a whole sign-off run. Route-6 had sign-off's power and IR checks: 115.44 mW, and a static drop of 1.18% on VDD and 1.09% on VSS, against 10.91% on VSS in route-3.

Not checked
-----------

No whole sign-off run has been made on route-4 or route-5.
