Release 1.0
===========

Release 1.0 is the block as handed to chip integration: a clean checkout with an empty build folder, ``make signoff`` (synthesis, the flow to GDS, the ECO stage, the views, the project's own checks and the whole sign-off run with ``--record``), ``signoff run --release`` on the same build, and ``make handoff``. The ``--release`` run was started as soon as the layout and its views were complete, beside ``make signoff``'s own checks and sign-off run, on the same built files; ``make handoff`` ran beside them too. All runs used four threads for the flow and six for the ``--release`` run.

release-1 (a42063f), stopped
----------------------------

The first attempt built the layout in 9 minutes and passed every own check::

  PASS: OCC simulation, rtl / netlist-zero-delay / netlist-sdf-ss
  PASS: reset X check
  PASS: ring two copies
  chains hold 14249 flops, all 14249 scan flops of the netlist
  PASS: scan shift
  clock_report: PASS
  vt_share: PASS SLVT 4.1 % of 93228 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 187.7 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 88.8 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants

The ``--release`` run failed crossings within six minutes::

  FAIL  crossings    15 of 16 items passed
        fail synchroniser/u_config_core.core_apply_needed: in mode capture, u_sample_output.underflow to
        u_config_regs.u_status_sync.meta[3]: stage 1 of 2 (u_config_regs.u_status_sync.meta[3]) must feed
        one flip-flop of its own clock and nothing else, and feeds scan_out[11], u_config_regs.u_status_sync.q[3]

Scan chain 11 ended on a synchronizer's first stage. The stitcher kept the first stages under the timer's names (``meta[3]``) and looked them up under the database's (``meta\[3\]``), so no bus bit of a synchronizer was ever recognized; route-11 had been clean only because no chain happened to end on one. The floorplan check missed it as well, since the wrapper's reset gate stands between the crossing and the first stage. Both now also find the first stages by the wrapper's register name, and the stitcher keeps the database's names (46d01d1). The floorplan check fails on release-1's placed DEF (``chain 11 ends on u_config_regs.u_status_sync.meta\[3\]$_DFF_P_``) and passes on release-2's.

With the failure known, the runs were stopped to free the machine for release-2: ``make signoff``'s sign-off run just after it started, the ``--release`` run after 25 minutes (lock, size, design, structure, equiv, coverage, bench, LVS and placement had passed) and ``make handoff`` in its constraint checks.

release-2 (46d01d1)
-------------------

The second attempt started at 06:28 UTC in a fresh clone with an empty build folder. The layout and its views were complete in 8 minutes; its flow report read +21.7 ps setup and +11.3 ps hold after the ECO stage, which inserted 1,290 and 3 hold buffers in shift mode. Every own check passed::

  PASS: OCC simulation, rtl / netlist-zero-delay / netlist-sdf-ss
  PASS: reset X check
  PASS: ring two copies
  chain  0 to 9  length  1382  PASS; chain 10  length 113  PASS; chain 11  length 316  PASS
  chains hold 14249 flops, all 14249 scan flops of the netlist
  PASS: scan shift
  core_clk     13820   21.8     251.3      327.8/337.7/349.6            327.0/345.0
  sample_clk     113    2.6     122.3      161.0/162.3/163.6                      -
  clock_report: PASS
  vt_share: PASS SLVT 5.0 % of 92944 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 197.5 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 93.3 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants

``signoff run --release``, started beside ``make signoff``'s own checks, passed every check but ``record``::

  PASS  crossings    16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       15 of 16 items passed
        fail exceptions: 48, recorded as 52 (within 0.02)
  figures: bench_ifft_cycles=12300 synth_cells=79370 die_area_um2=91446 core_area_um2=88852 cell_area_um2=13605
           wire_length_um=1.4059e+06 power_mw=115.91 period_ns=0.88889 setup_slack_ns=0.027373 hold_slack_ns=0.010788
           timed_endpoints=95243 exceptions=48 excepted_endpoints=4058 max_delays_ns=12.923
  SIGNOFF FAIL dunstable_ofdm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record it compared against was route-11's ``runs/signoff.csv``. The capture constraints now bound the three reset inputs in one command rather than three, so the count of exceptions fell from 52 to 48 while the endpoints that they cover stayed at 4,058. Run one after the other, ``make signoff`` writes the new record before ``signoff run --release`` reads it; started side by side, the ``--release`` run read the old one.

``make signoff``'s own sign-off run, with ``--record``, passed every check, 115 minutes after it started, and wrote the new figures to ``runs/signoff.csv`` (committed after the run)::

  PASS  crossings    16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the ``--release`` run's. A ``--release`` run after it, against the new record, was not run: its routing check alone takes 70 to 95 minutes, which did not fit before this record was committed. The two ``signoff/pending`` rows are the project's own and were printed, not judged.


``make handoff`` built every view, and the read check passed on every constraint file::

  handoff_read_check: PASS dunstable_ofdm_func_ss.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_func_ff.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps
  handoff_read_check: PASS dunstable_ofdm_capture_ss.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps
  handoff_read_check: PASS dunstable_ofdm_capture_ff.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps
  handoff_read_check: PASS dunstable_ofdm_shift_ss.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps
  handoff_read_check: PASS dunstable_ofdm_shift_ff.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps
  lef_keepout: PASS no obstruction over the 7 routing blockages on M1 M2 M3 M4 M5 M6 M7

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - mode
   * - ``final.gds``, ``final.v``, ``dunstable_ofdm.lef``
     - all
     - all
   * - ``final_ss.spef``, ``final_ff.spef`` (the same extraction; ASAP7 has one set of rules)
     - SS, FF
     - all
   * - ``dunstable_ofdm_func_ss.lib``, ``dunstable_ofdm_func_ff.lib``
     - SS, FF
     - func
   * - ``dunstable_ofdm_shift_ss.lib``, ``dunstable_ofdm_shift_ff.lib``
     - SS, FF
     - shift
   * - ``dunstable_ofdm_capture_ss.lib``, ``dunstable_ofdm_capture_ff.lib``
     - SS, FF
     - capture
   * - ``dunstable_ofdm_MODE_CORNER.sdc``
     - SS, FF
     - func, shift, capture
   * - ``read_check.txt``, ``MANIFEST``
     - all
     - all

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - release-2
   * - setup (sign-off, worst mode and corner)
     - +20.3 ps
     - +27.4 ps
   * - hold
     - +10.7 ps
     - +10.8 ps
   * - worst slew
     - 243 ps
     - 251 ps
   * - IR drop VDD, VSS
     - 1.18%, 1.09%
     - 1.32%, 1.14%
   * - power
     - 115.4 mW
     - 115.9 mW
   * - placed cells
     - 91,503
     - 92,944
   * - shift-mode hold buffers of the ECO stage
     - 240
     - 1,293
   * - core skew, insertion
     - 20.2 ps, 246.4 ps
     - 21.8 ps, 251.3 ps

Not run or not checked
----------------------

- A timer session outside ``make`` found no path through an SRAM pin to or from a port, in any mode, on this netlist; no script keeps that check.
- ``scan_en``'s setup to ``test_clk`` at the OCC select latches is not timed (every mode holds ``scan_en`` constant); the OCC simulation with SS delays leaves out falls in the 0.2 ns before a rise.
- The OCC simulation does not cover the clock trees behind the OCCs, the ring mux, other corners or metastability.
