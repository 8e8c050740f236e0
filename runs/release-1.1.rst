Release 1.1
===========

Release 1.1 is commit 5dffca0, run ``release-5``: release 1.0's block with the IFFT's read-to-write latency within the specification's nine cycles (review R3). The engine runs the block schedule, the precoder fills the buffers a bin pair at a time and the CP inserter reads through the last pass's layout (``block-schedule.rst``). In a clean clone with an empty build folder, ``make release THREADS=4 SIGNOFF_JOBS=10`` ran ``make signoff`` and then ``signoff run --release`` into its own folder, one after the other, and ``make handoff`` ran on the same build during the second run. The layout used four threads and the same flow as ``nine-2``.

release-5 (5dffca0)
-------------------

The run started at 20:16 UTC. Synthesis gave 75,355 cells. The floorplan sized the core for 52% utilization (45,326 um2 of cells and SRAMs), which gives a die of 300.24 um square, inside the frozen outline of 302.40 um. The ECO stage inserted 149 and 9 hold buffers in shift mode (478 and 8 in release-3). Every own check passed::

  PASS: OCC simulation, rtl / netlist-zero-delay / netlist-sdf-ss
  PASS: reset X check
  PASS: ring two copies
  chain  0 to 9  length  1193 or 1194  PASS; chain 10  length 113  PASS; chain 11  length 316  PASS
  PASS: scan shift
  core_clk     11938   29.8     248.9      316.0/332.2/345.8            324.8/338.6
  sample_clk     113    3.5     262.2      302.7/304.7/306.2                      -
  ring_clk       316    5.7     149.9      183.6/186.1/189.3                      -
  test_clk to the core_clk tree: from port min/mean/max 296.4/312.7/326.2
  test_clk to the sample_clk tree: from port min/mean/max 340.4/342.5/343.9
  test_clk to the ring_clk tree: from port min/mean/max 311.9/314.4/317.6
  test_clk tree means spread by 29.8 ps
  clock_report: PASS
  vt_share: PASS SLVT 8.7 % of 86973 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/eco/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 355.1 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA setup), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 179.2 ps (u_sample_occ u_sample_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  scan_en_timing: PASS SS, 6 checks met, times in ps
  scan_en_timing: PASS FF, 6 checks met, times in ps

``scan_en`` into the select latches: setup +4,751.0 ps (core) and +4,698.8 ps (sample) at SS, hold +345.6 and +401.6 ps at SS and +206.6 and +224.0 ps at FF. Into the SE pins of all 12,367 scan flops: setup +4,095.7 ps at SS, hold +108.0 ps at FF. The routed OCC simulation, run once more on this layout without its 0.3 ns exclusion, cut sample OCC pulses short only for ``scan_en`` falls 247 to 258 ps before a ``test_clk`` rise, as on ``nine-2``.

``make signoff``'s sign-off run, with ``--record``, took 98 minutes at ten jobs::

  PASS  slack        54 of 54 items passed, 3502 s
  PASS  mutants      2 of 2 items passed, 3621 s
  PASS  drc          3 of 3 items passed, 3754 s
  PASS  clocks       27 of 27 items passed, 5377 s
  PASS  ir           2 of 2 items passed, 5392 s
  PASS  routing      5 of 5 items passed, 5861 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ifft_cycles=12297 synth_cells=75355 die_area_um2=90144 core_area_um2=87569 cell_area_um2=12578
           wire_length_um=1.4132e+06 power_mw=113.76 period_ns=0.88889 setup_slack_ns=0.036065 hold_slack_ns=0.011778
           timed_endpoints=83712 exceptions=48 excepted_endpoints=4600 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its rtl check noted that 1,164 of 42,741 compare points rest on 20,000 random cycles, the engine's block records among them. It renewed ``runs/signoff.csv`` in the clone, and the ``--release`` run read that record in the same clone. The record was committed after the runs.

``signoff run --release -j 10 --out build/signoff-release`` took 91 minutes and passed every check, ``record`` among them::

  PASS  slack        54 of 54 items passed, 3807 s
  PASS  drc          3 of 3 items passed, 4289 s
  PASS  clocks       27 of 27 items passed, 5181 s
  PASS  routing      5 of 5 items passed, 5470 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` holds ``"release": true`` and an empty ``not_run`` list. Its figures equal those of ``make signoff``.

``make -j2 handoff THREADS=4`` ran during the last 50 minutes of the ``--release`` run, on the finished layout, and took 40 minutes::

  lef_keepout: PASS no obstruction over the 7 routing blockages on M1 M2 M3 M4 M5 M6 M7
  handoff_read_check: PASS dunstable_ofdm_func_ss.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_func_ff.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_capture_ss.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_capture_ff.sdc: 0 unmatched, 0 errors; 626 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_shift_ss.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps from the committed SDC
  handoff_read_check: PASS dunstable_ofdm_shift_ff.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps from the committed SDC

Every file that ``MANIFEST`` lists was present. The equivalence of the placed netlist with the RTL was proved by the CI dry run of 7fb56ca, whose placement is the release's (the commits between them change documents only). ``make worst-paths`` was not run on the release build; the table below names each mode's worst paths from the sign-off reports. The breakdown came later from ``rebuild-5`` (below).

The one ``signoff/pending`` row, the ``scan_en`` select window, is the project's own and is printed, not judged. It was removed after the release, once ``make scan-en-timing`` timed that path (below).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release-3``)
     - release 1.1 (``release-5``)
   * - IFFT read-to-write latency
     - 19 cycles
     - 9 cycles
   * - ``IFFT_CYCLES`` in ``workload``
     - 12,300
     - 12,297
   * - cells after synthesis
     - 79,370
     - 75,355
   * - placed cells
     - 92,219
     - 86,973
   * - die
     - 302.40 um square
     - 300.24 um square
   * - setup at SS (func and capture)
     - +23.8 ps
     - +36.1 ps, butterfly ``s1_w[2][1][10]`` to ``s2_high_re[2][16]``
   * - setup in shift at SS
     - +576.8 ps
     - +329.3 ps, ``u_core_occ.u_select_sync.q`` to ``u_core_occ.shift_previous``
   * - hold at FF
     - +9.0 ps
     - +11.8 ps, butterfly ``s1_w[0][2][4]`` to ``s1_w[0][3][1]`` in every mode
   * - capture, sample clock at SS
     - +637.7 ps
     - +412.3 ps
   * - worst slew, clock pins at TT
     - 227 ps, 40.0 ps
     - 228.6 ps, 39.2 ps
   * - skew and insertion, core
     - 20.3 ps, 250.8 ps
     - 29.8 ps, 248.9 ps
   * - skew and insertion, sample
     - 2.8 ps, 225.1 ps
     - 3.5 ps, 262.2 ps
   * - SLVT share
     - 4.8%
     - 8.7%
   * - IR drop at SS, VDD and VSS
     - 1.32%, 1.15%
     - 1.02%, 1.18%
   * - power at SS, workload
     - 115.9 mW
     - 113.8 mW, of which the SRAMs 86.5 mW
   * - coverage, lines and branches
     - 98.6%, 98.3%
     - 98.7%, 98.3%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - ``test_clk`` tree means in shift
     - within 18.2 ps
     - within 29.8 ps
   * - shift-mode hold buffers of the ECO stage
     - 478 + 8
     - 149 + 9

DRC found no violation, LVS passed 7 of 7 and routing 5 of 5. The deck left 94,725 markers in the 15 rules that stock blocks also break, which sign-off does not judge.

After the release: rebuild-5 (e3915fd)
--------------------------------------

The release build was lost with the machine that held it. At e3915fd, whose RTL, constraints and flow equal 5dffca0's (the commits between change documents only), ``make eco THREADS=4`` in a clean clone rebuilt the layout in about 5 minutes: 149 and 9 hold buffers and a die of 300.24 um square, as in ``release-5``. ``signoff run --only slack -j 8`` on it took 15 minutes and gave setup +36.065 ps and hold +11.778 ps, the figures of ``release-5`` to the femtosecond::

  PASS  slack        54 of 54 items passed, 910 s
  figures: period_ns=0.88889 setup_slack_ns=0.036065 hold_slack_ns=0.011778
  SIGNOFF PARTIAL dunstable_ofdm (not signed off): 1 passed; not run: lock, design, bench, ...

On that run, ``make worst-paths WORST_PATHS_RUN=build/signoff-slack`` broke down the worst setup and hold paths (``worst-paths-release-5.rst``). The worst setup path, butterfly ``s1_w[2][1][10]`` to ``s2_high_re[2][16]`` in func and capture, is cell delay: 22 cells take 773 ps and the wires 6 ps, the capture clock arrives 23 ps before the launch clock after pessimism removal, and the derates cost 47 ps; the project's session reads +31.9 ps against sign-off's +36.1 ps. The worst hold path, ``s1_w[0][2][4]`` to the scan input of ``s1_w[0][3][1]`` in every mode, is a direct QN to SI connection of 30 ps against a hold time of 6 ps and an uncertainty of 8 ps; the session reads +12.0 ps against sign-off's +11.8 ps.

The new check ``make sram-port-paths`` (commit 9bd0475) ran on the same layout's netlist, each mode at SS in a session of its own, in 40 s::

  sram_port_paths: fan-in of the SRAM inputs: 1740 startpoints, 0 of them ports; fan-out of the SRAM outputs: 2304 endpoints, 0 of them ports
  sram_port_paths: PASS SS func.sdc, no path between a port and an SRAM pin
  sram_port_paths: PASS SS capture.sdc, no path between a port and an SRAM pin
  sram_port_paths: PASS SS shift.sdc, no path between a port and an SRAM pin

The cones are traced through every arc, held or disabled ones included, so no port reaches an SRAM pin combinationally in any mode, and the timed search had no port to decide. The check failed as intended on its bad input (nine paths: eight address bits from input ports and one read bit to an output). A first version, which searched from all ports at once, had not ended after 23 minutes in capture and shift and was stopped.

Then commit 4263888 extended ``make scan-en-timing``: after its checks with the latch outputs held, the session frees them (``constraints/occ_select.tcl``) and puts a data check at each OCC's clock mux select pins, B2 and A2, against ``test_clk`` at the mux's B1, setup against the next rise and hold against the fall that opened the latch. This is the path that had cut a pulse short in the OCC simulation, and the reason for the ``signoff/pending`` row. Copying the new constraints file into the clone made ``make`` rebuild the layout from synthesis, since every stage depends on the constraints folder. The rebuild gave the same layout: the other ``scan_en`` figures below equal ``release-5``'s to the tenth of a picosecond, and the ECO stage again inserted 149 and 9 buffers. ``make -j2 scan-en-timing`` then took 4 minutes after the rebuild::

  u_core_occ.u_mux.u_mux/B2                    setup     4506.4    5280.5    9786.9      82.4
  u_core_occ.u_mux.u_mux/B2                    hold       136.5   15241.5   15105.0     101.5
  u_core_occ.u_mux.u_mux/A2                    setup     4496.3    5290.6    9786.9      82.4
  u_core_occ.u_mux.u_mux/A2                    hold       120.4   15225.4   15105.0     101.5
  u_sample_occ.u_mux.u_mux/B2                  setup     4536.8    5253.3    9790.1      85.6
  u_sample_occ.u_mux.u_mux/B2                  hold       104.8   15213.4   15108.6     105.1
  u_sample_occ.u_mux.u_mux/A2                  setup     4418.1    5372.0    9790.1      85.6
  u_sample_occ.u_mux.u_mux/A2                  hold       197.5   15306.1   15108.6     105.1
  scan_en_timing: PASS SS, 14 checks met, times in ps
  u_core_occ.u_mux.u_mux/B2                    setup     4609.6    5152.0    9761.6      59.3
  u_core_occ.u_mux.u_mux/B2                    hold        48.8   15126.7   15077.9      72.2
  u_core_occ.u_mux.u_mux/A2                    setup     4609.6    5152.0    9761.6      59.3
  u_core_occ.u_mux.u_mux/A2                    hold        45.1   15123.0   15077.9      72.2
  u_sample_occ.u_mux.u_mux/B2                  setup     4619.3    5144.8    9764.1      61.8
  u_sample_occ.u_mux.u_mux/B2                  hold        40.7   15121.4   15080.7      75.1
  u_sample_occ.u_mux.u_mux/A2                  setup     4564.4    5199.7    9764.1      61.8
  u_sample_occ.u_mux.u_mux/A2                  hold        84.7   15165.4   15080.7      75.1
  scan_en_timing: PASS FF, 14 checks met, times in ps

Times are in ps: slack, data arrival, required time and the clock's latency at the mux. Each setup path starts at the latch, which launches when it opens on the ``test_clk`` fall, since ``scan_en`` arrives within 4.5 ns of the rise and so before the latch opens; a ``scan_en`` arriving later passes through the open latch, and one inside the 0.3 ns window would reach the mux after the rise. The bad input shows that: with ``scan_en`` 9.9 ns after the rise, the check fails at the latch and at both mux select pins (``u_core_occ.u_mux.u_mux/B2 setup: slack -58.5 ps``). The latch and SE figures of the same sessions equal ``release-5``'s (latch setup +4,751.0 and +4,698.8 ps at SS, SE hold +108.0 ps at FF).

``set_data_check`` alone pairs the select's change with the ``test_clk`` rise of the same cycle, a zero-cycle check that the first try reported at -5,493.6 ps against the rise before the latch opened. ``constraints/occ_select.tcl`` therefore sets a setup multicycle of 1, which moves the check to the next rise, and a hold multicycle of -1, which keeps the hold check on the fall that opened the latch; with the setup multicycle alone the hold check went to the fall a period earlier (+10,136.5 ps). That the next rise is the edge that the select must precede is what the OCC simulation with SS delays shows: a select that reaches the mux after ``test_clk`` has risen there cuts the pulse short.

With the path timed, the ``signoff/pending`` row for the window was removed: the window is a setup requirement on ``scan_en`` that the constraints' shift budget holds and the check times, as for any input.

No other check was run on ``rebuild-5``; the release figures above stay those of ``release-5``.

After the release: after-1.1 (627c22b)
--------------------------------------

``make signoff THREADS=4 SIGNOFF_JOBS=10`` in a clean clone of 627c22b, with an empty build folder, rebuilt the layout and ran every own check, the two above among them, and the whole sign-off run with ``--record``::

  scan_en_timing: PASS SS, 14 checks met, times in ps
  scan_en_timing: PASS FF, 14 checks met, times in ps
  sram_port_paths: PASS SS func.sdc, no path between a port and an SRAM pin
  sram_port_paths: PASS SS capture.sdc, no path between a port and an SRAM pin
  sram_port_paths: PASS SS shift.sdc, no path between a port and an SRAM pin
  ...
  PASS  routing      5 of 5 items passed, 2422 s
  figures: bench_ifft_cycles=12297 synth_cells=75355 die_area_um2=90144 core_area_um2=87569 cell_area_um2=12578
           wire_length_um=1.4132e+06 power_mw=113.76 period_ns=0.88889 setup_slack_ns=0.036065 hold_slack_ns=0.011778
           timed_endpoints=83712 exceptions=48 excepted_endpoints=4600 max_delays_ns=12.923
  SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals ``release-5``'s, and the record it wrote, ``runs/signoff.csv``, did not change. The sign-off run took 40 minutes here against 98 in ``release-5``, with the same jobs. ``signoff run --release`` and ``make handoff`` were not run at this commit; release 1.1 stays 5dffca0.
