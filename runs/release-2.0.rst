Release 2.0
===========

Release 2.0 is a new base layout that takes later fixes in metal alone: release 1.2's fixes of E1 to E3 in the RTL, a ``REVISION`` register of tie pairs, every flip-flop of the function on twelve balanced chains, spare groups, root buffer chains on the clock port nets, and release 1.2's pins, outline and SRAM places. Its ports, pins and SRAM places are compared with release 1.2's by ``make pin-check``.

Release 2.0 is commit 73b750d, run ``release-12``: a clean clone with an empty build folder, ``make release THREADS=6`` and then ``make handoff``. The commit holds the clock-tree script of commit 412c19c, the third fix of the OCC select's hold (below), and only documents changed after it. The flow's final report gave +43.79 ps of setup and +19.54 ps of hold, the figures of run ``select-after-gate``, so the layout is the one that that run judged.

Release run
-----------

The own checks in ``make signoff``, each on the layout after the hold-fix stage::

  OCC SIM PASS (rtl, netlist-zero-delay, netlist-sdf-ss)
  RESET X CHECK PASS
  RING TWO COPIES PASS
  SCAN SHIFT PASS (12 chains of 1,031 or 1,032)
  clock_report: PASS (SS and FF)
  vt_share: PASS SLVT 8.9 % of 92077 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 306.7 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA setup), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 171.4 ps (u_sample_occ u_sample_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  scan_en_timing: PASS SS, 14 checks met, times in ps
  scan_en_timing: PASS FF, 14 checks met, times in ps
  sram_port_paths: PASS SS func.sdc, no path between a port and an SRAM pin (and capture.sdc, shift.sdc)
  PASS: FIFO flush check on rtl/async_fifo.sv
  spare_cells: PASS 72 groups, 1152 spare cells, 1.25% of 92077 placed cells, farthest cell 24.3 um (hold17286), 16 revision tie pairs, widest 0.6 um
  pin_table: PASS 335 pins (361 shapes) in order, the outline and 12 SRAMs of build/pnr/eco/views/dunstable_ofdm.lef and build/pnr/eco/final.def equal signoff/release-1.2-pins.csv

The select's hold at its clock mux in shift, the check that ``release-11`` missed, from ``make scan-en-timing`` at FF::

  u_core_occ.u_mux.u_mux/B2                    hold        39.8   15164.5   15124.7     119.0
  u_sample_occ.u_mux.u_mux/A2                  hold        35.8   15160.3   15124.5     123.4

``signoff run signoff/dunstable_ofdm.toml -j 6 --record``, the last step of ``make signoff``, took 65 minutes::

  PASS  faults       3 of 3 items passed, 278 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ifft_cycles=12297 synth_cells=75774 die_area_um2=90144 core_area_um2=87569 cell_area_um2=13044 wire_length_um=1.4241e+06 power_mw=113.98 period_ns=0.88889 setup_slack_ns=0.053306 hold_slack_ns=0.017811 timed_endpoints=83788 exceptions=48 excepted_endpoints=4584 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``signoff run signoff/dunstable_ofdm.toml -j 6 --release --out build/signoff-release`` followed it, against the record that it had just written::

  PASS  faults       3 of 3 items passed, 272 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_ifft_cycles=12297 synth_cells=75774 die_area_um2=90144 core_area_um2=87569 cell_area_um2=13044 wire_length_um=1.4241e+06 power_mw=113.98 period_ns=0.88889 setup_slack_ns=0.053306 hold_slack_ns=0.017811 timed_endpoints=83788 exceptions=48 excepted_endpoints=4584 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

``lock`` is not applicable in a clone outside the project's usual folder, which has no locked copy beside it. The faults: ``e1_saturation`` caught by ``run/test=mixed``, ``e2_descriptor_length`` by ``run/test=backpressure``, ``e3_fifo_flush`` by ``make fifo-flush`` printing ``FIFO FLUSH FAIL``. The RTL comparison passed with no ``[[retimed]]`` entry, with 1,166 of 40,463 compare points on random cycles. The count moves by a few from run to run (1,161 to 1,167 on the same netlists), and the points of this run were not sorted by cause again; the causes of the 1,161 on the synthesized netlist are in ``runs/rtl-comparison.rst``.

``make handoff`` then wrote the hand-off views in ``build/handoff`` (36 minutes)::

  lef_keepout: PASS no obstruction over the 7 routing blockages on M1 M2 M3 M4 M5 M6 M7
  pin_table: PASS 335 pins (361 shapes) in order, the outline and 12 SRAMs of build/handoff/dunstable_ofdm.lef and build/pnr/eco/final.def equal signoff/release-1.2-pins.csv
  handoff_read_check: PASS dunstable_ofdm_func_ss.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC (largest 0.001 ps) ...

and the same read check passed on the five other SDCs (``func_ff``, ``capture_ss``, ``capture_ff``, ``shift_ss``, ``shift_ff``).

The worst path of each mode, by ``make worst-paths`` on the run (``runs/worst-paths-release-12.rst``): setup is worst from the IFFT engine's operand register to the butterfly's saturation flag in func and capture (+53.3 ps at SS), and hold is worst from ``ring_in_data[4]`` in capture (+17.8 ps at FF). The descriptor input that was worst in ``release-11`` (+43.9 ps) no longer is.

Release 2.0 against release 1.2 and the candidate. Release 1.2's figures are from its record (run ``release-8``), the others from the runs named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``release-8``)
     - candidate (``release-11``)
     - release 2.0 (``release-12``)
   * - setup, SS
     - +36.1 ps
     - +43.9 ps
     - +53.3 ps
   * - hold, FF
     - +11.8 ps
     - +17.9 ps
     - +17.8 ps
   * - cells after synthesis, placed
     - 75,358, 87,104
     - 75,774, 91,834
     - 75,774, 92,077
   * - flip-flops, on chains
     - 12,392, 12,367
     - 12,392, 12,380 (and 144 spare scan flops)
     - 12,392, 12,380 (and 144 spare scan flops)
   * - spares
     - none
     - 72 groups, 1,152 cells (1.25%), farthest cell 24.7 um
     - 72 groups, 1,152 cells (1.25%), farthest cell 24.3 um
   * - skew core, sample
     - 29.8, 3.9 ps
     - 24.9, 4.4 ps
     - 29.2, 5.2 ps
   * - insertion core, sample
     - 248.9, 262.5 ps
     - 251.9, 249.6 ps
     - 255.3, 248.3 ps
   * - slew at the OCC clock inputs, SS
     - 102.2 ps (core gate)
     - 16.1 to 16.7 ps
     - 16.1 to 16.5 ps
   * - OCC select hold at its mux in shift, FF
     - +40.7 ps
     - -0.6 ps
     - +35.8 ps
   * - SLVT
     - 8.7%
     - 9.5%
     - 8.9%
   * - IR drop, worst rail
     - 1.18%
     - 1.16%
     - 1.14%
   * - power, SS workload
     - 113.8 mW
     - 114.0 mW
     - 114.0 mW
   * - chain lengths
     - 10 of 1,193 or 1,194, 113, 316
     - 1,031 or 1,032
     - 1,031 or 1,032
   * - coverage, lines and branches
     - 98.9%, 98.5%
     - 98.9%, 98.5%
     - 98.9%, 98.5%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - compare points on random cycles
     - 1,166 of 42,780
     - 1,165 of 40,463
     - 1,166 of 40,463

First layouts
-------------

The first layouts were built in the working tree with the new RTL, spares, chains and root chains, before the release commits, and timed by sign-off alone (``signoff run --only slack,electrical,clocks``).

``flow-1`` kept release 1.2's repair margins (setup 0 to 10 ps, hold 5 to 10 ps). Sign-off gave setup +26.9 ps at SS (``u_precoder.u_phase_multiplier.phase_q[4][0]`` to ``qq[1][15]``, a byte product) and hold +9.2 ps at FF in capture (``ring_in_data[14]`` to ``u_ring_node.ring_out_data[14]``), both short of release 1.2's +36.1 ps and +11.8 ps, which a metal-only fix needs as reserve::

  setup/func/SS 0.02693 ns (at least 0), u_precoder.u_phase_multiplier.phase_q[4][0]$_DFF_P_/QN to u_precoder.u_phase_multiplier.qq[1][15]$_DFF_P_/D
  hold/capture/FF 0.009208 ns (at least 0), ring_in_data[14] to u_ring_node.ring_out_data[14]$_DFF_P_/D

The repair margins were raised (setup 45 ps at placement, the tree and global route, hold 18 to 20 ps), and ``flow-2`` gave setup +64.8 ps at SS and hold +21.3 ps at FF in every mode. Its shift hold-fix stage inserted 2,044 and 312 hold buffers against 239 and 19 before.

Pins
----

The placer follows the netlist, so the changed netlist moved 300 of the 333 signal pins (``make pin-check`` on ``flow-2``)::

  pin_table: FAIL pin core_rst_n M5 177.504 0.000 177.528 0.084 in the table, M5 177.984 0.000 178.008 0.084 in the LEF
  pin_table: FAIL pin desc_tdata[0] M4 0.000 183.552 0.084 183.576 in the table, M4 0.000 201.888 0.084 201.912 in the LEF

``flow/pins.tcl`` now puts every signal pin back where the table of release 1.2's floorplan has it, and a floorplan of the new netlist then matched all 333 to the database unit. The core side is held at release 1.1's 295.92 um, and the floorplan stops if the cells would need more at 52% (they need 51.5%).

Release attempts
----------------

``release-9`` (commit f6ccb2a, clean clone, ``make release THREADS=6``) built the layout and passed every own check up to ``make scan-en-timing``, which failed at FF on the path from the core OCC's select latch through its AND to the mux select::

  scan_en_timing: FAIL u_core_occ.u_mux.u_mux/B2 hold: slack -0.6 ps (data 15128.3 ps, required 15128.9 ps, clock latency 123.3 ps)

The select must not change at the mux before ``test_clk``'s fall there, the fall that opened the latch. The root chain now takes ``test_clk`` 94 ps further to the mux's branch driver, while the core latch stayed on the pin buffer, so its select path of 99 ps (latch, AND and a repair buffer) is only just long enough.

``release-10`` (commit 8fcdc94) fed each latch from one of the last three chain buffers, which gave the check +64.2 ps in a trial route. The OCC simulation with SS delays then failed: with the latch's clock 33 ps later, a ``scan_en`` fall 0.30 to 0.37 ns before a ``test_clk`` rise cut a core pulse to a runt, past the 0.3 ns setup window that the specification gives ``scan_en``::

  u_pins_first core: falling output edge 0.403 ns after the PLL's and 5.244 ns after test_clk's last falling edge, ending a high phase of 0.040 ns: glitch or runt (capture 2499, scan_en falls 9.697 ns after test_clk rises, occ_en 01)

A trial of two BUFx2 after each select latch (not committed), on the latch feed of ``release-9``, gave the select +24.5 ps of hold at FF and +95.0 ps at SS, but the same simulation then reported a setup violation at the sample select latch at the first ``test_clk`` rise after ``test_clk`` starts, 15 ps against a 17 ps limit. The cause was not found in the session.

``release-11`` (commit ce98529) returns to ``release-9``'s clock-tree and hold-fix scripts. Its layout equals ``release-9``'s (the flow's final report gives the same +44.68 ps and +21.91 ps), so its own checks were run with ``make -k`` and its sign-off run followed by hand.

The own checks of ``release-11``, with ``make -k`` in the clone (``make signoff`` stops at the first failing one)::

  OCC SIM PASS (rtl, netlist-zero-delay, netlist-sdf-ss)
  RESET X CHECK PASS
  RING TWO COPIES PASS
  SCAN SHIFT PASS (12 chains of 1,031 or 1,032)
  clock_report: PASS (SS and FF)
  vt_share: PASS SLVT 9.5 % of 91834 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 242.6 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA setup), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 177.8 ps (u_sample_occ u_sample_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  scan_en_timing: PASS SS, 14 checks met, times in ps
  scan_en_timing: FAIL u_core_occ.u_mux.u_mux/B2 hold: slack -0.6 ps (data 15128.3 ps, required 15128.9 ps, clock latency 123.3 ps)
  sram_port_paths: PASS (func, capture, shift)
  PASS: FIFO flush check on rtl/async_fifo.sv
  spare_cells: PASS 72 groups, 1152 spare cells, 1.25% of 91834 placed cells, farthest cell 24.7 um (hold23025), 16 revision tie pairs, widest 0.6 um
  pin_table: PASS 335 pins (361 shapes) in order, the outline and 12 SRAMs ... equal signoff/release-1.2-pins.csv

``signoff run signoff/dunstable_ofdm.toml -j 6 --record`` in the clone took 66 minutes::

  PASS  faults       3 of 3 items passed, 261 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ifft_cycles=12297 synth_cells=75774 die_area_um2=90144 core_area_um2=87569 cell_area_um2=13021 wire_length_um=1.4168e+06 power_mw=114 period_ns=0.88889 setup_slack_ns=0.043867 hold_slack_ns=0.017888 timed_endpoints=83788 exceptions=48 excepted_endpoints=4584 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in a clone outside the project's usual folder, which has no locked copy beside it. In the project's folder at the same commit, ``signoff run signoff/dunstable_ofdm.toml --only lock`` passed (``PASS  lock  2 of 2 items passed``). The faults: ``e1_saturation`` caught by ``run/test=mixed``, ``e2_descriptor_length`` by ``run/test=backpressure``, ``e3_fifo_flush`` by ``make fifo-flush`` printing ``FIFO FLUSH FAIL``. The RTL comparison passed with no ``[[retimed]]`` entry, with 1,165 of 40,463 compare points on random cycles (1,161 on the synthesized netlist, ``runs/rtl-comparison.rst``).

The worst path of each mode, by ``make worst-paths`` on the run (``runs/worst-paths-release-11.rst``): setup is worst on ``desc_tvalid`` to the descriptor skid buffer's data enables in func and capture (+43.9 ps at SS), whose functional path also carries the delay that shift-mode hold at the input ports needs, and hold is worst from ``ring_in_data[3]`` in capture (+17.9 ps at FF).

Third fix of the select hold
----------------------------

Two ``BUFx2`` after each select's AND gate, ahead of the mux's select pins, leave the latch's output load and its timing against ``scan_en`` as they were. The clock-tree script of commit 412c19c, run from ``release-11``'s placed database at six threads (run ``select-after-gate``; the tree stage's log equals the trial's but for run times), then went to the hold-fix stage and its final files::

  u_core_occ.u_mux.u_mux/B2                    hold        39.8   15164.5   15124.7     119.0
  u_core_occ.u_mux.u_mux/A2                    hold        59.4   15184.1   15124.7     119.0
  u_sample_occ.u_mux.u_mux/B2                  hold        39.6   15164.1   15124.5     123.4
  u_sample_occ.u_mux.u_mux/A2                  hold        35.8   15160.3   15124.5     123.4
  scan_en_timing: PASS FF, 14 checks met, times in ps
  scan_en_timing: PASS SS, 14 checks met, times in ps
  PASS: OCC simulation, netlist-zero-delay
  PASS: OCC simulation, netlist-sdf-ss

The flow's final report gave +43.79 ps of setup and +19.54 ps of hold, against +44.68 ps and +21.91 ps on ``release-11``. No other own check and no sign-off check was run on this layout.

Metal-only trial
----------------

``make metal-trial THREADS=6 SIGNOFF_JOBS=4`` ran on a copy of release 2.0's routed database after the hold-fix stage, in the release clone, beside the release's own sign-off run (run ``metal-trial-12``). The stage took 13 s and rerouted four nets::

  metal: 16 revision bits
  metal: revision bit 0 from its low tie to its high tie on u_config_regs.gen_revision\[0\].u_revision_bit.value
  metal: revision bit 1 through spare spare_50_inv (INVx4_ASAP7_75t_L), 3.7 um from its high tie
  metal: 4 nets rerouted

``signoff run signoff/dunstable_ofdm_metal.toml -j 4 --only frozen,equiv,rtl,structure,routing,drc,lvs,parasitics,slack --out build/signoff-metal`` passed all nine checks (SIGNOFF PARTIAL, since the others were left out), with the netlist written from the changed database proved equal to the synthesis of the patched RTL that reads 0x0201, and compared with that RTL::

  PASS  structure    7 of 7 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 129 s
  PASS  frozen       5 of 5 items passed, 279 s
  PASS  lvs          7 of 7 items passed, 586 s
  PASS  rtl          7 of 7 items passed, 586 s
  PASS  parasitics   3 of 3 items passed, 938 s
  PASS  slack        54 of 54 items passed, 940 s
  PASS  routing      5 of 5 items passed, 1462 s
  PASS  drc          3 of 3 items passed, 2271 s
  figures: wire_length_um=1.4241e+06 period_ns=0.88889 setup_slack_ns=0.053306 hold_slack_ns=0.017811
  SIGNOFF PARTIAL dunstable_ofdm_metal (not signed off): 9 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - figure
     - trial on ``release-12``
   * - ``ports``, ``pins``, ``pin_order``, ``outline``, ``base_layers``
     - 0 changes each
   * - cells added, resized, moved
     - 0, 0, 0
   * - cells removed
     - 2 (sign-off's count)
   * - nets rerouted
     - 4
   * - setup at SS, hold at FF
     - +53.3 ps, +17.8 ps, the base layout's figures
   * - DRC violations
     - 0

The two netlists that the ``frozen`` check writes from the start and the changed layout hold the same cells. Their difference is the three changed connections: the spare inverter now drives bit 1 from bit 1's high tie, bit 0's high tie drives bit 0, and the low ties of bits 0 and 1 keep no connection at all. These two ties are most likely the two cells that sign-off counts as removed; the check's own list was not read.

The same stage on ``release-11`` (run ``metal-trial``, commit ce98529) and a rehearsal on ``flow-2`` gave the same nine passes and frozen figures, with +43.9 ps and +17.9 ps of slack on ``release-11``. The trial uses one spare gate, ``spare_50_inv``, which ``make spare-cells`` still counts in its group.

What was not run
----------------

- On the candidate ``release-11``, ``make signoff`` as one command did not reach its sign-off run, since it stopped on the failing own check; its steps were run one after the other by hand. On release 2.0 it ran as one command.
- Why two buffers after the latch changed the latch's setup in the OCC simulation was not found.
- The shift-mode figures at the two tree changes come from a timer session on ``release-9``'s layout, which ``release-11`` repeats; that session is no committed check and was not run on ``release-12``, whose sign-off hold in shift passed.
- The OCC simulation runs at SS only.
