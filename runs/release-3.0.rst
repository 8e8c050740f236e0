Release 3.0
===========

Release 3.0 is a new base layout that mends three faults of function and one of floorplan in release 2.0: a symbol held at a run stop and later sent with the settings of a later apply, reference signals that were not TS 38.211's, ``RATE`` 0 sending valids in consecutive cycles, and a keep-out sized on the core instead of the outline. The keep-out's size changes the base layers, so the four were mended together and laid out once. Ports, pins, pin order, outline and SRAM places are release 1.2's, as in release 2.0, and ``REVISION`` reads 0x0300.

Release 3.0 is commit 964407a, run ``release-13``: a clean clone with an empty build folder, ``make release THREADS=6`` and then ``make handoff``.

Faults and tests
----------------

Each mend has a test that failed on release 2.0's RTL or flow and passes on release 3.0's.

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - test, and its result on release 2.0
   * - symbol held at a run stop (H1)
     - The allocator started a symbol only while ``run`` was 1, and ``core_idle`` left out the skid buffers and the descriptor demux, so a symbol waiting there was neither started nor counted.
     - While ``run`` is 0 a stream starts a packet only as the partner that the allocator waits for (or as the flush after a core reset), the allocator starts every symbol of which it holds both packets, and ``core_idle`` counts the skid buffers, a begun packet and the demux.
     - bench ``scs15``: ``core_idle high with 548 samples of symbols up to 3 still to come: STATUS 0010``, ``symbol 3 taken but never sent after run fell (1644 of 2192 samples)``, ``descriptor beat 12 (symbol 4) taken while run is 0``
   * - reference signals (H2)
     - The interface note took one CSI-RS value per RB, restarted the PBCH DMRS at r(0) in every symbol and counted PTRS RBs from ``pdsch_start_rb``, and the allocator followed it.
     - Two CSI-RS values per RB with the fd-CDM2 cover, the PBCH DMRS generator advanced by 120 or 168 bits of c(n) in the SSS symbol and in the last PBCH symbol (``pbch_last``), and the PTRS RB offset ``ptrs_rb_offset``, in the note, the model and the allocator.
     - model tests of each rule; bench ``workload``, ``scs30``, ``scs120``, ``mixed``, ``test_modes``: sample mismatches, for example ``case scs120_512 sample 580 (symbol 1 ...) expected 1a09f6fa, got 1e7ef9c3``
   * - ``RATE`` 0 (H3, review S9)
     - The sample output's slot mask was 0 for ``RATE`` 0, so a slot was due in every cycle.
     - ``RATE`` 0 paces as 1.
     - bench ``sample_reset``, case ``rate_zero``: ``tx valid high in two consecutive sample cycles``
   * - keep-out (H4)
     - The flow and its check sized the keep-out as a third of the core's side and centred it on the core: 98.7 by 98.8 um at x = 71.172 um, y = 100.71 um.
     - Both take the side and centre from the outline: a third of 300.24 um, centred at 40% and 50%, snapped outward to sites and rows.
     - ``make check-floorplan`` with ``tests/cases/floorplan_keepout_bad.def`` (release 2.0's box): the old check passed it (``ok keep-out: blocked for cells and for routing on M1 M2 M3 M4``), the new one fails it on the placement blockage and on M1 to M4

The bench on release 2.0's RTL with the new cases failed eight of its twelve runs (``scs15``, ``sample_reset``, ``ring``, ``workload``, ``scs30``, ``scs120``, ``mixed``, ``test_modes``); ``ring`` failed only on ``REVISION`` reading 0x0200. On release 3.0's RTL all twelve pass, and coverage, mutants and the faults E1 to E3 pass with them.

The keep-out is now drawn at x = 70.038 to 170.154 um and y = 99.90 to 200.34 um, which holds the required 100.08 um square at x = 70.056 to 170.136 um and y = 100.08 to 200.16 um. The sensor's window (x = 121.716 to 126.036 um, y = 192.72 to 196.72 um) and its M7 corridor to the north edge did not move, because they sit between the same supply straps.

First layouts
-------------

``keepout-1`` (the floorplan and check of commit b18c173 with the ``RATE`` and ``REVISION`` changes in the working tree) routed with the new keep-out in under three minutes, and the floorplan check placed no cell and no supply shape in it.

``rtl3-1`` (the RTL of commit a7ecaa8, the flow of b18c173, ``make eco THREADS=6``) gave sign-off setup +62.4 ps at SS and hold +21.8 ps at FF (``signoff run --only slack,electrical``), and every own check passed but the OCC simulation with SS delays::

  u_clock_first sample: test_clk rising edges reach the output after 0.186 to 0.210 ns, more spread than 0.010 ns
  OCC SIM FAIL (2 errors)

The late edges came where ``scan_en`` rose 0.304 to 0.306 ns before a ``test_clk`` rise at the pin, just outside the 0.3 ns setup window that the specification gives it. The select then reached the sample mux's B2 pin 163 ps after the rise, together with ``test_clk`` at B1 (162 ps), so the output rose late. The router's repair had put a buffer (``load_slew21327``) on the ``scan_en`` net between the pin and the sample latch's delay chain after the clock-tree script had sized that chain, which moved the window's far end past 0.3 ns. Commit b1ab221 keeps repair off that net. In ``rtl3-2`` the OCC simulation with SS delays passed with no edge spread at the sample OCC (0.187 ns for every ``test_clk`` rise), and sign-off gave setup +61.1 ps and hold +21.7 ps with every electrical item met.

Release run
-----------

The own checks in ``make signoff``, each on the layout after the hold-fix stage::

  OCC SIM PASS (rtl, netlist-zero-delay, netlist-sdf-ss)
  RESET X CHECK PASS
  RING TWO COPIES PASS
  SCAN SHIFT PASS (12 chains of 1,033 or 1,034)
  clock_report: PASS (SS and FF)
  vt_share: PASS SLVT 8.2 % of 94925 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 321.3 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA setup)
  occ_gating: PASS FF, 4 timed checks met, worst 168.8 ps (u_sample_occ u_sample_occ.u_gate.u_icg/ENA hold)
  scan_en_timing: PASS SS, 14 checks met; PASS FF, 14 checks met
  sram_port_paths: PASS (func, capture, shift)
  PASS: FIFO flush check on rtl/async_fifo.sv
  spare_cells: PASS 74 groups, 1184 spare cells, 1.25% of 94925 placed cells, farthest cell 20.0 um (_081319_), 16 revision tie pairs, widest 0.8 um
  pin_table: PASS 335 pins (361 shapes) in order, the outline and 12 SRAMs ... equal signoff/release-1.2-pins.csv

``signoff run signoff/dunstable_ofdm.toml -j 6 --record``, the last step of ``make signoff``::

  PASS  faults       3 of 3 items passed, 247 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ifft_cycles=12297 synth_cells=75924 die_area_um2=90144 core_area_um2=87569 cell_area_um2=13291 wire_length_um=1.4709e+06 power_mw=114.47 period_ns=0.88889 setup_slack_ns=0.0611 hold_slack_ns=0.021686 timed_endpoints=83903 exceptions=48 excepted_endpoints=4602 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``signoff run signoff/dunstable_ofdm.toml -j 6 --release --out build/signoff-release`` followed it::

  PASS  faults       3 of 3 items passed, 235 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in the clone. In the project's folder, ``signoff run --only lock`` passed. ``make handoff`` ran on the same build beside the ``--release`` run and passed: the LEF has no obstruction over the 7 routing blockages, its pins and SRAM places equal release 1.2's table, and the six hand-off SDCs passed their read check (0 unmatched, no port figure more than 1 ps off).

Worst paths from sign-off's slack check: setup +61.1 ps at SS in func and capture, ``u_precoder.u_phase_multiplier.qi[2][0]`` to ``q_by_byte[1][18]``; hold +21.7 ps at FF in every mode, ``u_ifft_engine.plan[105]`` to ``key[6]``'s scan input. ``make worst-paths`` was not run on this release.

Other figures: IR drop 2.32% on VDD and 1.33% on VSS (release 2.0: 0.84% and 1.14%), power 114.5 mW, coverage 99.0% of lines and 98.5% of branches, mutants 30 of 30 and 20 of 20, the RTL comparison 11,250 of 12,413 registers' next states proved and no difference in 64 random runs of 20,000 cycles. The VDD peak lies at two core clock-tree buffers at x = 170.9 um, y = 89.4 um, at the west end of rows that stop at the blocked strip south of the keep-out, where the rail voltage rises eastward, so it is fed from the east only. It is within the 3% limit. The supply grid was not changed for it, and it was not compared with release 2.0's grid at that place.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``release-12``)
     - release 3.0 (``release-13``)
   * - setup, SS
     - +53.3 ps
     - +61.1 ps
   * - hold, FF
     - +17.8 ps
     - +21.7 ps
   * - cells after synthesis, placed
     - 75,774, 92,077
     - 75,924, 94,925
   * - scan flops, chain lengths
     - 12,380, 1,031 or 1,032
     - 12,399, 1,033 or 1,034
   * - spares
     - 72 groups, 1,152 cells, farthest cell 24.3 um
     - 74 groups, 1,184 cells, farthest cell 20.0 um
   * - skew core, sample
     - 29.2, 5.2 ps
     - 36.1, 4.6 ps
   * - insertion core, sample
     - 255.3, 248.3 ps
     - 284.3, 292.3 ps
   * - SLVT
     - 8.9%
     - 8.2%
   * - IR drop, VDD and VSS
     - 0.84%, 1.14%
     - 2.32%, 1.33%
   * - power, SS workload
     - 114.0 mW
     - 114.5 mW

Not run: ``make worst-paths``, a metal-only trial on release 3.0's database, and a new timing table of the chains' tree changes.

