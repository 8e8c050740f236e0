Route-10: the signed-off layout
===============================

Route-10 is the first whole run with nothing left in ``signoff/pending`` under a sign-off check. It was started by ``make signoff`` in an empty build folder at commit 72b4046, on four threads: synthesis, the flow to GDS with the shift-mode ECO and the hand-off views in about 12 minutes, the project's own checks, and the sign-off run in 107 minutes. The layout is route-9's, since only documents and pending rows changed between the two commits.

Verdict
-------

::

  PASS  lvs          7 of 7 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the frozen outline (302.40 um square, 91,446 um2) and the bench's IFFT cycles. ``record`` is not applicable because ``make signoff`` writes the figures to ``runs/signoff.csv`` rather than comparing them. The own checks printed ``OCC SIM PASS``, ``RESET X CHECK PASS``, ``RING TWO COPIES PASS``, twelve scan chains of 1,382, 113 and 316 flops passed, ``clock_report: PASS`` and ``vt_share: PASS SLVT 3.8 % of 91503 cells``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10
   * - setup slack, worst (func and capture at SS)
     - +20.3 ps
   * - hold slack, worst (every mode at FF)
     - +10.7 ps
   * - setup slack in shift at SS
     - +579 ps
   * - worst slew at SS
     - 243 ps against 320 ps
   * - IR drop at SS, VDD and VSS
     - 1.18% (7.44 mV), 1.09% (6.84 mV), both at the core tree's buffer clkbuf_4_16
   * - power at SS, workload
     - 115.4 mW, of which the SRAMs 86.4 mW
   * - core skew and insertion from the ICG
     - 20.2 ps, 246.4 ps
   * - sample and ring skew
     - 3.0 ps, 4.5 ps
   * - SLVT share
     - 3.8%
   * - synthesized cells, placed cells
     - 79,370, 91,503
   * - utilization after placement
     - 53.2%

Bench change after route-10
---------------------------

Route-10's mutation check passed its bars with four survivors (config_sample.sv:66, async_fifo.sv:125, precoder.sv:241, config_core.sv:156). Commit 0638d4a gives the testbench a test for each, and a partial run (``bench-2``: bench, coverage, gatesim and mutants, on route-10's netlists) showed:

::

  PASS  bench        18 of 18 items passed
  PASS  gatesim      24 of 24 items passed
  mutants all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
  mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Route-11
--------

Route-11 repeated the whole ``make signoff`` in an empty build folder at commit 8d05c98, which holds the new bench and the model's schedule proof. The layout, netlists and figures equal route-10's (``runs/signoff.csv`` unchanged), and the mutation check caught every mutant:

::

  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Left open
---------

- The IFFT's read-to-write latency is 19 cycles against 9. The model now proves a 9-cycle layout and schedule, which the RTL has not taken.
- The design has 79,370 cells against about 50,000 planned.
- Sign-off records ``clock_skew_ns`` as 192.7 ps. The specification's skew is per tree, measured by ``make clock-report``, and includes the SRAM clock pins (318.0 to 328.9 ps from the port, inside the flops' 316.5 to 336.7 ps).
