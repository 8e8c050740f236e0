Release 1.0
===========

Release 1.0 is commit 51320e3, run ``release-3``: the block as handed to chip integration. In a clean clone with an empty build folder, ``make release THREADS=4 SIGNOFF_JOBS=10`` ran ``make signoff`` (synthesis, the flow to GDS, the ECO stage, the views, the project's own checks and the whole sign-off run with ``--record``) and then ``signoff run --release`` into its own folder, one after the other, so that the ``--release`` run compared against the record that ``make signoff`` had just written. ``make handoff`` followed, then ``make worst-paths``. The layout used four threads. Its flow report (+16.4 ps setup, +11.0 ps hold), clock report and hold-buffer counts equal those of the ``clock-4`` trial (``test-clock.rst``).

release-3 (51320e3)
-------------------

The run started at 12:15 UTC. The layout and its views were complete in 11 minutes; the ECO stage inserted 478 and 8 hold buffers in shift mode (1,290 and 3 in release-2). Every own check passed::

  PASS: OCC simulation, rtl / netlist-zero-delay / netlist-sdf-ss
  PASS: reset X check
  PASS: ring two copies
  chain  0 to 9  length  1382  PASS; chain 10  length 113  PASS; chain 11  length 316  PASS
  chains hold 14249 flops, all 14249 scan flops of the netlist
  PASS: scan shift
  core_clk     13820   20.3     250.8      328.5/337.5/348.8            327.7/344.3
  sample_clk     113    2.8     225.1      263.5/265.0/266.3                      -
  ring_clk       316    5.2     107.5      142.3/144.8/147.5                      -
  test_clk to the core_clk tree: from port min/mean/max 303.9/312.9/324.2
  test_clk to the sample_clk tree: from port min/mean/max 316.7/318.1/319.5
  test_clk to the ring_clk tree: from port min/mean/max 297.5/300.0/302.6
  test_clk tree means spread by 18.2 ps
  clock_report: PASS
  vt_share: PASS SLVT 4.8 % of 92219 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 195.3 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 91.7 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  scan_en_timing: PASS SS, 6 checks met, times in ps
  scan_en_timing: PASS FF, 6 checks met, times in ps

``make signoff``'s sign-off run, with ``--record``, took 89 minutes at ten jobs::

  PASS  slack        54 of 54 items passed, 2900 s
  PASS  rtl          7 of 7 items passed, 3027 s
  PASS  mutants      2 of 2 items passed, 3474 s
  PASS  drc          3 of 3 items passed, 3643 s
  PASS  ir           2 of 2 items passed, 4770 s
  PASS  routing      5 of 5 items passed, 5381 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It renewed ``runs/signoff.csv`` in the clone (setup, hold, power, cell area and wire length changed; the exceptions stayed at 48 over 4,058 endpoints). The ``--release`` run read that record in the same clone, and the record was committed after the runs.

``signoff run --release -j 10 --out build/signoff-release`` took 83 minutes and passed every check, ``record`` among them::

  PASS  slack        54 of 54 items passed, 2815 s
  PASS  drc          3 of 3 items passed, 3187 s
  PASS  clocks       27 of 27 items passed, 4302 s
  PASS  ir           2 of 2 items passed, 4527 s
  PASS  routing      5 of 5 items passed, 5014 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_ifft_cycles=12300 synth_cells=79370 die_area_um2=91446 core_area_um2=88852 cell_area_um2=13546
           wire_length_um=1.4045e+06 power_mw=115.88 period_ns=0.88889 setup_slack_ns=0.023785 hold_slack_ns=0.00904
           timed_endpoints=95243 exceptions=48 excepted_endpoints=4058 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true`` and an empty ``not_run`` list.

``make -j4 handoff THREADS=4`` took 18 minutes::

  lef_keepout: cut 7 obstructions at the routing blockages of M1 M2 M3 M4 M5 M6 M7
  lef_keepout: PASS no obstruction over the 7 routing blockages on M1 M2 M3 M4 M5 M6 M7
  handoff_read_check: PASS dunstable_ofdm_func_ss.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_func_ff.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_capture_ss.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_capture_ff.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_shift_ss.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_shift_ff.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps from the committed SDC

Every file that ``MANIFEST`` lists was present. The port slacks that the read check printed for each constraint file equalled the committed constraints' within 0.001 ps.

The two ``signoff/pending`` rows (the read-to-write latency and the ``scan_en`` select window) are the project's own and are printed, not judged.

Worst paths
-----------

``make worst-paths`` took each mode's worst setup path at SS and worst hold path at FF from the sign-off run, and broke the worst of each down in the project's own timer session on the same layout and parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - mode
     - corner
     - startpoint
     - endpoint
     - unit
     - slack (ps)
   * - setup
     - func
     - SS
     - ``u_ifft_engine.u_butterfly.s5_product[0][2][12]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s6_sum_im[0][17]$_DFF_P_/D``
     - u_ifft_engine
     - +23.8
   * - setup
     - shift
     - SS
     - ``u_core_occ.burst[1]$_SDFF_PP0_/QN``
     - ``u_core_occ.u_gate.u_icg/ENA``
     - u_core_occ
     - +576.8
   * - setup
     - capture
     - SS
     - ``u_ifft_engine.u_butterfly.s5_product[0][2][12]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s6_sum_im[0][17]$_DFF_P_/D``
     - u_ifft_engine
     - +23.8
   * - hold
     - func
     - FF
     - ``u_ifft_engine.u_butterfly.out_y1[6]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s5_saturated$_DFF_P_/SI``
     - u_ifft_engine
     - +10.6
   * - hold
     - shift
     - FF
     - ``u_ifft_engine.u_butterfly.out_y1[6]$_DFF_P_/QN``
     - ``u_ifft_engine.u_butterfly.s5_saturated$_DFF_P_/SI``
     - u_ifft_engine
     - +10.6
   * - hold
     - capture
     - FF
     - ``ring_in_data[3]``
     - ``u_ring_node.ring_out_data[3]$_DFF_P_/D``
     - top to u_ring_node
     - +9.0

The worst setup path is the butterfly's complex sum in stage 6, from a product register to the sum's bit 17. Cell delay limits it: 21 cells take 800 ps, 17 of them the MAJx2 cells of the sum's ripple carry, and the wires 3 ps, while the capture clock arrives 9 ps before the launch clock once the reconvergence pessimism is removed. No SRAM is on the path. The derates cost it 42.7 ps.

The worst hold path runs from the ring input ``ring_in_data[3]`` to the ring node's output register in capture mode. Clock skew limits it: the launch side's clock network latency is 164.0 ps and the capture register's 191.0 ps, 27.0 ps later, while the five cells between port and register take 52 ps. Between registers the worst hold is +10.6 ps, from ``out_y1[6]`` to the scan input of ``s5_saturated`` in the butterfly, in func and shift mode.

The project's session reads the flow's own SPEF and gave +19.9 ps for the setup path and +12.4 ps for the hold path, against sign-off's +23.8 ps and +9.0 ps. The generated record, with both breakdowns and the reports of sign-off and of the project's session, is ``worst-paths-release-3.rst``. The first ``make worst-paths`` of the release stopped in its hold session, whose ``report_checks -from`` the input port had not ended after 35 minutes. It was stopped, and the target was run again with the session asking for the endpoint alone (73bf115), on the same build.

``scan_en`` in shift
--------------------

``make scan-en-timing`` with ``scan_en``'s shift budget (at most 4.5 ns and at least 0 ns after ``test_clk``'s mean arrival at the registers), in ps:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``u_core_occ.u_select_latch/D`` setup / hold
     - +4,678.0 / +399.3
     - +4,907.1 / +229.7
   * - ``u_sample_occ.u_select_latch/D`` setup / hold
     - +4,678.3 / +398.9
     - +4,907.3 / +229.3
   * - worst SE setup, ``u_precoder.u_port0.ii_high[1][15]$_DFF_P_/SE``
     - +3,915.2
     - +4,518.3
   * - worst SE hold, ``u_ifft_engine.captured[148]$_DFFE_PP_/SE``
     - +222.5
     - +99.6

The path from each latch through its AND to the mux select is not timed (``signoff/pending``). The OCC simulation with SS delays leaves out falls in the 0.3 ns before each rise and passed.

``test_clk`` in shift
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release-2
     - release-3
   * - mean arrival at the core, sample and ring registers
     - 361, 250, 255 ps
     - 312.9, 318.1, 300.0 ps
   * - spread of the three means
     - 111 ps
     - 18.2 ps
   * - ECO hold buffers in shift mode
     - 1,290 + 3
     - 478 + 8
   * - sample insertion from its OCC (functional)
     - 122.3 ps
     - 225.1 ps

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
     - release-2
     - release-3
   * - setup (sign-off, worst mode and corner)
     - +27.4 ps
     - +23.8 ps
   * - hold
     - +10.8 ps
     - +9.0 ps (a port path in capture; +10.6 ps between registers)
   * - worst slew
     - 251 ps
     - 227 ps
   * - IR drop VDD, VSS
     - 1.32%, 1.14%
     - 1.32%, 1.15%
   * - power
     - 115.9 mW
     - 115.9 mW
   * - placed cells
     - 92,944
     - 92,219
   * - core skew, insertion
     - 21.8 ps, 251.3 ps
     - 20.3 ps, 250.8 ps

Equivalence of the placed netlist
---------------------------------

``make equivalence-placed`` is not part of ``make signoff``. It was run once on the release build's placed netlist and synthesis hints, from a checkout whose RTL equals the release commit's, with make told not to rebuild them. In 101 s the equivalence checker found the placed netlist equal to the RTL, with registers free and ``scan_en`` and ``test_mode`` held at 0.

Not run or not checked
----------------------

- A timer session outside ``make`` found no path through an SRAM pin to or from a port, in any mode, on release-2's netlist; no script keeps that check, and it was not repeated on release-3.
- The path from each OCC select latch to its mux select is not timed; the 0.3 ns ``scan_en`` window rests on the tester's rule and the OCC simulation.
- The OCC simulation does not cover the clock trees behind the OCCs, the ring mux, other corners or metastability.

Earlier attempts
----------------

release-3 at 29bf8a4, cut off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first start of release-3 was made at 29bf8a4, which differs from 51320e3 only in documents, run records and the ``scan_en`` row of ``signoff/pending``. Its ``make signoff`` passed with the same own-check lines and the same record figures as above. The machine stopped during its ``--release`` run, which ended that run, ``make handoff`` and ``make worst-paths``, and its build folder was lost. The whole release was then made again at 51320e3, and every figure in this record comes from that second start.

release-1 (a42063f), stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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

Hand-off files of release-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures of release-2
~~~~~~~~~~~~~~~~~~~~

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

Not run or not checked in release-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A timer session outside ``make`` found no path through an SRAM pin to or from a port, in any mode, on this netlist; no script keeps that check.
- ``scan_en``'s setup to ``test_clk`` at the OCC select latches is not timed (every mode holds ``scan_en`` constant); the OCC simulation with SS delays leaves out falls in the 0.2 ns before a rise.
- The OCC simulation does not cover the clock trees behind the OCCs, the ring mux, other corners or metastability.
