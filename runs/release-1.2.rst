Release 1.2
===========

Release 1.2 is commit 8ebac62, run ``release-7``: release 1.1 (commit 5dffca0) with a functional ECO on its routed database for four faults found by reading its RTL against the interface note, the specification and the integration notes (review table, findings on release 1.1). Release 1.1's RTL, constraints and layout scripts are unchanged, so ``make`` still builds release 1.1's database. The RTL and bench changes are ``eco/release-1.2.patch``, which ``make eco-src`` applies to a copy in ``build/eco_src``. The ECO has its own sign-off configuration, ``signoff/dunstable_ofdm_eco.toml``, with the same limits, a ``[frozen]`` table that starts from release 1.1's routed layout after its hold-fix stage, and bounds of its own on the cells it adds, removes, moves and resizes.

The faults
----------

Each fault got a test first. ``make fault-tests`` plays the patched bench's runs ``mixed`` and ``backpressure`` on release 1.1's RTL, and the FIFO flush check on release 1.1's FIFO, and requires each new check to fail there. It passed at commit 2c35534, with these lines among its output::

  ERROR mixed: case sat_precoder saturates in the precoder, but SATURATED reads 0: STATUS 0010
  ERROR mixed: case sat_precoder_port1 saturates in the precoder, but SATURATED reads 0: STATUS 0010
  ERROR mixed: case sat_phase saturates in the phase fold, but SATURATED reads 0: STATUS 0010
  ERROR backpressure: short descriptor packets: 1128 of 1676 samples of case short_desc sent, symbol 2 of 3 never finished
  ERROR backpressure: short descriptor packets: core_idle stays low after run fell: STATUS 0000
  ERROR backpressure: short descriptor packets: STREAM_ERROR reads 0, expected 1: STATUS 0000
  ERROR backpressure: short descriptor packets: the apply after the case was refused: STATUS 0002
  ERROR backpressure: a carrier with no PRG: 1128 of 1676 samples of case no_prg sent, symbol 2 of 3 never finished
  ERROR backpressure: a carrier with no PRG: core_idle stays low after run fell: STATUS 0000
  ERROR backpressure: a carrier with no PRG: the apply after the case was refused: STATUS 0002
  FIFO FLUSH ERROR write reset, pointers at 5, FIFO empty, held: fifo_flush_tb.dut.u_write_control_sync 11: rvalid presents word 25026 again (memory[5]), popped at 100428.283 ns
  PASS: all 11 fault checks fail on /work/main/rtl

On the patched RTL all twelve bench runs pass, and ``make fifo-flush`` passes (3,072 trials: resets of the write side, the read side and both, with the FIFO empty and with words flowing, at all 16 pointer values, under 24 patterns of synchronizer bits held back a cycle).

.. list-table::
   :header-rows: 1

   * - fault
     - fix in the patch
     - test, failing on release 1.1
     - release 1.2
   * - E1, ``SATURATED`` misses a clip in the precoder
     - ``out_saturated`` in the phase multiplier and ``saturated`` in each port combiner, registered with the result and qualified by its valid, ORed with the IFFT's flag into the event
     - bench run ``mixed``: cases ``sat_precoder`` (the issue's recipe), ``sat_precoder_port1`` and ``sat_phase`` leave ``SATURATED`` at 0; ``sat_ifft`` sets it on both releases
     - every case sets the sticky bit, ``clear`` clears it, every sample equals the model's
   * - E2, a short descriptor packet holds its symbol until the next packet
     - ``tlast`` through the weight FIFO (``entry_last``), ``packet_ended``; once it is set every PRG still due gets zero weights, written a cycle later from ``zero_pending``, and ``STREAM_ERROR`` is set (``stream_error``, ``first_zeroed``; none for a legal P = 0 carrier)
     - bench run ``backpressure``: ``short_desc`` and ``no_prg`` never finish their last symbol after ``run`` falls, ``core_idle`` stays low and the next apply is refused; ``long_desc`` passes on both releases
     - every symbol plays, ``core_idle`` rises, the next apply is accepted, ``STREAM_ERROR`` is 1 after ``short_desc`` alone
   * - E3, the FIFO can send a stale sample after a core reset
     - each side clears its pointer only while the other side masks it, and drops its request a cycle after the pointer is 0 (``read_ack_delayed``, ``write_ack_delayed``); proof in the specification's section on the FIFO crossing
     - ``make fifo-flush`` on release 1.1's FIFO: 130 trials present a popped word, all write resets with the FIFO empty and the request's synchronizer held back
     - ``FIFO FLUSH PASS``
   * - E4, the shortest ``scan_en`` low time in capture
     - no RTL change: 5 ns + 6.5 PLL cycles, one ``test_clk`` cycle for the core OCC and two for the sample OCC at the tester's timing, in the specification, the interface note and the integration notes; the OCC's comment in the patch
     - ``make occ-sim-cases``: every shortest capture one ``test_clk`` period shorter fails (``OCC SIM FAIL (586 errors)``)
     - ``make occ-sim`` and ``occ-sim-netlist`` pass with captures at exactly the shortest time, on the RTL and on the routed OCC cells with SS delays

The interface note also states what ``RATE`` 0 and 7 do (R = 1, with a sample on every sample clock, and R = 64) and that an apply written while ``apply_busy`` is 1 is dropped. Neither is changed in the RTL.

The ECO
-------

No tool here computes a functional patch. The layout tool's own netlist update, given release 1.1's synthesized netlist, turned every scan flop back into a plain flop and removed the scan enable tree, because that netlist has no scan (``tools/README.rst``). Synthesis of the patched RTL is no help by structure either: with only the FIFO part of the patch, 11,322 of the 15,670 register, SRAM and output inputs had cones of another structure, though only 18 had another function. So ``scripts/eco_netlist.py`` works by function. It simulates the patched synthesized netlist and the database's own netlist over the same 6,144 patterns, with the registers, SRAM outputs and ports as inputs, and counts a register, SRAM or output input as changed where its value differs, or where its patched cone reads a register that only the patched netlist has. Each changed input gets the patched cone, taking from the database every net whose value it already has, and copying the rest as new cells; new registers are clocked from the leaf net of the register with the nearest name on the same clock. Cells that drive nothing afterwards are removed. ``flow/patch.tcl`` makes the edits on a copy of release 1.1's database, places the new cells with every start cell fixed (global placement of the new cells alone, then legalization), repairs slew and capacitance, routes the changed nets, extracts, repairs setup with every start cell held in size and place, mends hold only at the pins that miss it by a buffer in front of each, in the functional and the shift mode, routes again and fills. It saves a database after the edits are placed, after the first route and at the end.

Four layouts of the ECO came before the release, in the main build folder:

.. list-table::
   :header-rows: 1

   * - run
     - what happened
     - cause and fix
   * - eco-struct
     - edits by structure against release 1.1's synthesized netlist: 11,322 inputs changed, 47,091 cells added, global route overflowed (``GRT-0232``)
     - synthesis restructures the whole design: compare by function
   * - eco-func-1
     - function against release 1.1's synthesized netlist, FIFO part only: sign-off's equivalence check found ``u_sample_fifo.read_binary[1]`` different
     - the routed database is not the synthesized netlist under the same names: repair had put inverter pairs in, and 198 nets driven by a cell of one name carried another function; compare with the database's own netlist
   * - eco-rtl-1
     - the patch of the time: 167 inputs changed, setup -99.9 ps, then -66.4 ps with the new cells placed by the placer, at ``next_weights`` through the new short-packet term
     - the zero weights are written a cycle after ``empty_prg`` (``zero_pending``), timing is repaired on extracted wires after a first route, and hold is mended only where it fails (the layout tool's hold repair had padded 328 pins for one miss); setup +31.4 ps and hold +10.6 ps in the flow's report
   * - eco-full (c9ce665)
     - whole sign-off: equivalence and the RTL check failed on ``prgs_taken[2]`` to ``[8]``; parasitics, power and IR drop stopped on the 13 new registers' names, and record found no row for the new configuration, which only a run with ``--record`` writes; the other 24 checks passed, gate simulation included (hold +9.9 ps)
     - the upper bits' difference needs a carry from the new short-packet condition, which no pattern reached: a cone that reads a new register now counts as changed. The new registers' brackets are escaped as the database escapes all others (commits 78706bd and 1a10af6). With both fixes, the layout built again in another folder passed ``signoff run --only frozen,equiv,parasitics,slack``: setup +36.057 ps, hold +10.261 ps

release-6 (1a10af6)
-------------------

The first release attempt, from a clean clone with an empty build folder (``make release THREADS=4 SIGNOFF_JOBS=10``), built the same ECO as the layout above, passed every own check and stopped in ``make signoff``'s sign-off run on one check::

  FAIL  clocks       24 of 27 items passed, 2380 s
          fail slew/func/TT: 62.903 ps (at most 60), u_precoder.first_zeroed$_DFFE_PP_/CLK; 1 of 12392 pins over
  SIGNOFF FAIL dunstable_ofdm_eco (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: setup +36.057 ps, hold +10.261 ps, ``frozen``, ``equiv``, ``rtl``, ``gatesim``, ``parasitics``, ``power`` and ``ir`` among them. The edits had put each new register on the clock leaf of the start register with the nearest name, so 12 of the 13 new registers went to a few precoder leaves, and the placer put them near their logic, up to tens of microns from those leaves' buffers. In an OpenROAD session on that layout the new registers' clock pins had up to 80.2 ps of slew at SS, against 52.0 ps for the worst start register. ``eco-full`` had passed ``clocks`` only because sign-off could not pair the new registers' pins under their unescaped names.

Commit 8ebac62 moves each new register, once placed, to the clock leaf of the nearest start register on its own tree, with at most two new registers on a leaf. On a layout built so, the new registers sit 0.5 to 5.0 um from the register whose leaf they share, and their clock pins have at most 50.1 ps of slew at SS, under the 52.0 ps of the worst start register; the flow's report gave setup +31.4 ps and hold +12.0 ps. The release was started again at 8ebac62.

release-7 (8ebac62)
-------------------

In a clean clone of 8ebac62 with an empty build folder, ``make release THREADS=4 SIGNOFF_JOBS=10`` started at 08:00 UTC and ended at 09:32, ``make signoff`` first and ``signoff run --release`` after it. The layout of release 1.1 came out as in ``release-5`` (75,355 cells after synthesis, 75,358 for the patched RTL, a die of 300.24 um square, 149 and 9 hold buffers in the hold-fix stage). The ECO made the same edits as release-6, clocked the 13 new registers from 13 leaves, 0.5 to 5.0 um away::

  patch: 284 cells added, 214 removed
  patch: edits: 320 cells new, moved or resized (0 of the start); 942 nets to route
  patch: slack after the first route     (setup -31.88 ps, hold +3.87 ps, TNS -545 ps)
  patch: repair: 72 cells new, moved or resized (0 of the start); 152 nets to route

Setup repair on the extracted wires inserted 36 buffers for slew and 25 for 23 setup misses; no pin missed hold, in the functional mode or in shift. The flow's report after the ECO gave setup +31.4 ps and hold +12.0 ps, as before it. Every own check passed::

  PASS: OCC simulation, rtl / netlist-zero-delay / netlist-sdf-ss
  PASS: reset X check
  PASS: ring two copies
  chain  0 to 9  length  1193 or 1194  PASS; chain 10  length 113  PASS; chain 11  length 316  PASS
  PASS: scan shift
  core_clk     11950   29.8     248.9      316.2/332.5/346.0            324.9/338.9
  sample_clk     114    3.9     262.5      302.7/304.8/306.6                      -
  ring_clk       316    5.7     150.0      183.7/186.3/189.4                      -
  test_clk tree means spread by 29.7 ps
  clock_report: PASS
  vt_share: PASS SLVT 8.7 % of 87104 cells
  layout_openings: PASS nothing drawn in the 7 routing blockages of build/pnr/patch/final.def
  occ_gating: PASS SS, 4 timed checks met, worst 355.0 ps (u_core_occ u_core_occ.u_gate.u_icg/ENA setup), 20 disabled by constants
  occ_gating: PASS FF, 4 timed checks met, worst 179.2 ps (u_sample_occ u_sample_occ.u_gate.u_icg/ENA hold), 20 disabled by constants
  scan_en_timing: PASS SS, 14 checks met, times in ps
  scan_en_timing: PASS FF, 14 checks met, times in ps
  sram_port_paths: PASS SS func.sdc / capture.sdc / shift.sdc, no path between a port and an SRAM pin
  PASS: FIFO flush check on build/eco_src/rtl/async_fifo.sv
  Verdict: EQUIVALENT (exit 0) ... mode replace ... scan_en=0, test_mode=0   (make equivalence-patch)

``make signoff``'s sign-off run, with ``--record``, took 37 minutes at ten jobs::

  PASS  frozen       6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        54 of 54 items passed
  PASS  clocks       27 of 27 items passed
  PASS  goals        8 of 8 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_ifft_cycles=12297 synth_cells=75358 die_area_um2=90144 core_area_um2=87569 cell_area_um2=12592
           wire_length_um=1.4174e+06 power_mw=113.78 period_ns=0.88889 setup_slack_ns=0.036066 hold_slack_ns=0.011777
  SIGNOFF PASS dunstable_ofdm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release -j 10 --out build/signoff-release`` then passed every check, ``record`` among them against the rows just written::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dunstable_ofdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``frozen`` check's figures, from release 1.1's layout after its hold-fix stage to the ECO layout: 345 cells added (the 284 of the edits, 36 slew buffers and 25 setup buffers), 214 removed, each listed under ``except``, none moved and none resized, 1,011 nets rerouted. Ports, pins, pin order, outline and placement are unchanged. The ECO's own bounds (at most 400 added, 250 removed, 0 moved, 0 resized) passed with the limits' goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-5``)
     - release 1.2 (``release-7``)
   * - setup at SS (func and capture)
     - +36.1 ps
     - +36.1 ps (+36.066 ps)
   * - hold at FF, every mode
     - +11.8 ps
     - +11.8 ps (+11.777 ps)
   * - setup in shift at SS
     - +329.3 ps
     - +328.1 ps
   * - registers, placed cells
     - 12,379, 86,973
     - 12,392, 87,104
   * - skew and insertion, core and sample
     - 29.8 and 248.9 ps, 3.5 and 262.2 ps
     - 29.8 and 248.9 ps, 3.9 and 262.5 ps
   * - worst clock-pin slew at TT
     - 39.2 ps
     - 39.2 ps
   * - IR drop at SS, worst rail
     - 1.18%
     - 1.18% (7.4 mV)
   * - power at SS, workload
     - 113.8 mW
     - 113.8 mW
   * - SLVT share
     - 8.7%
     - 8.7%
   * - coverage, lines and branches
     - 98.7%, 98.3%
     - 98.9%, 98.5%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%

The worst setup path is still the butterfly's (func and capture at SS) and the worst hold path the butterfly's QN to SI connection, untouched by the ECO; ``make worst-paths`` on ``release-8`` is in ``worst-paths-release-8.rst``.

Not run or not judged here: the new registers are not on the scan chains, so ``make scan-shift`` does not reach them; ``make equivalence-patch`` compares outputs from reset and passed the earlier layout with the ``prgs_taken`` fault as well; the bench and gate simulation did not show that fault; the FIFO proof is by reasoning and by the skewed-synchronizer bench, not by a model checker; the OCC simulation ran at SS only. ``make handoff`` on this build was cut off by a machine stop, as was ``make worst-paths``.

release-8 (8ebac62)
-------------------

After the machine stop, ``make release THREADS=4 SIGNOFF_JOBS=10`` ran again in a new clean clone of 8ebac62 with an empty build folder, from 09:48 to about 14:15 UTC. It made the same ECO edits (``eco_netlist: 175 changed sinks, 13 registers and 284 cells added, 162 pins reconnected, 214 cells removed``), the same slack in the flow's report (setup +31.37 ps and hold +11.98 ps before the ECO; -31.88 and +3.87 ps after the first route), the same own-check lines, the same 14 figures in ``runs/signoff.csv`` and the same ``frozen`` figures (345 added, 214 removed, 0 moved, 0 resized, 1,011 nets rerouted) as ``release-7``::

  SIGNOFF PASS dunstable_ofdm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dunstable_ofdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off's RTL check noted that 1,166 of its 42,780 compare points rest on 20,000 random cycles (the engine's ``fetched`` records among them), and that the scan outputs are not compared. ``make -j2 handoff`` then built every view and passed the LEF check and the read check of all six constraint files, for example::

  handoff_read_check: PASS dunstable_ofdm_func_ss.sdc: 0 unmatched, 0 errors; 623 port figures, 0 off by more than 1 ps from the committed SDC (largest 0.000 ps); setup in/out +99.967/+291.602 ps, hold in/out +54.294/+148.107 ps
  handoff_read_check: PASS dunstable_ofdm_shift_ff.sdc: 0 unmatched, 0 errors; 652 port figures, 0 off by more than 1 ps from the committed SDC (largest 0.001 ps); setup in/out +4075.780/+4603.857 ps, hold in/out +20.160/+63.269 ps

``make worst-paths`` on this run wrote ``worst-paths-release-8.rst``.

Not run: the OCC simulation at FF; a model-checker proof of the FIFO crossing; scan through the 13 new registers.
