Block schedule with nine-cycle latency
=====================================

Review R3 asks for at most nine cycles from the IFFT's read of a word to the write of the last result computed from it. The RTL now runs the layout and block schedule of the specification's section on the read-to-write latency. This record covers the RTL, the bench, the first layout of it (``nine-1``), the first release attempt (``release-4``) and the fix that followed (``nine-2``).

RTL
---

- ``scripts/gen_buffer_layout.py`` writes ``rtl/buffer_layout_pkg.sv`` from the schedule model: the lane bits and XOR bank and address masks of every size and stage, and each radix-4 pass's side bit, digit, block axis, spread bit and block bits (3d612a7, c373776). A model test fails when the package is stale, and was seen to fail on a copy with one mask changed.
- The engine takes blocks of eight butterflies on four words, reads at offsets -3, -1, 1 and 3, issues one butterfly a cycle and writes each side's two words at 6 and 10, with three operand words and twelve held results (7c5abbd to 0d8cfdc).
- The precoder fills an empty side a bin pair at a time by read-modify-write, and the CP inserter reads through the last pass's layout (105f73c to 0e83493).

Stand-alone benches, kept out of the repository, compared the engine with the model's transform at all four sizes on both ports, and the fill and the CP inserter with the model's fill and final layouts at all four sizes, the fill with stalls at PRG entries. Each new assertion was seen to fail once on a scratch change (a write moved a cycle, a bank inverted, a write address changed, ``LATENCY`` set to 8 and to 10, a deferred write dropped).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - block schedule
   * - read-to-write latency
     - 19 cycles
     - 9 cycles (engine assertions, every bench run)
   * - ``IFFT_CYCLES``, ``workload``
     - 12,300
     - 12,297
   * - cells after synthesis
     - 79,370
     - 75,355
   * - flip-flops after synthesis
     - 14,261
     - 12,387
   * - engine with butterfly and twiddles (``make synth-units``)
     - 34,447 cells (three-stage butterfly, natural order)
     - 30,247 cells, 3,092 flip-flops

Bench
-----

All twelve runs passed in Verilator on commit c74b8cc, with every engine and precoder assertion enabled, and in the project's other simulator. Sign-off's function checks on c74b8cc::

    PASS  bench        18 of 18 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 359 s
    PASS  mutants      2 of 2 items passed, 1044 s
    figures: bench_ifft_cycles=12297

All 30 drawn mutants and all 20 of the control set were caught. Mutant 90 (``async_fifo.sv:125``) is still caught by ``test_modes``, and the old mutant 99, now 100 (``precoder.sv:246``), by ``backpressure``; neither window had to move. Coverage showed that no run reached the precoder's write deferred by one cycle. ``backpressure`` now paces the weight beats of its ``surplus`` packets so that the walk stalls for exactly one cycle before a PRG (06116ed). That run fails on a scratch copy with the deferral removed and the precoder's assertions taken out, and lines rose from 98.6% to 98.7% and branches from 98.2% to 98.3%. The only new branch still unreached is in logic that feeds the engine's assertions alone.

Layout ``nine-1``
-----------------

The unchanged flow placed the design at 53% utilization. The flow's timer at placement gave setup +35.6 ps at SS, on the precoder's phase multiplier, and +42.5 ps on the worst engine path (butterfly stage 2), with hold +11.6 ps at FF. The new paths from the SRAMs into the operand words and into the precoder's read word are not among the worst, so the floorplan stays as it was: the placer puts the engine's operand and hold registers between the two bands of sample-buffer SRAMs east of the keep-out (x 176 to 232 um and y 100 to 180 um in the core of nine-1). The router counted no violation, and left the usual 187 markers that it does not count.

Sign-off on the routed layout (``--only slack,electrical`` and ``--only rtl``)::

    PASS  electrical   19 of 19 items passed, 1963 s
    PASS  slack        54 of 54 items passed, 1974 s
    PASS  rtl          7 of 7 items passed, 1052 s
            note: not a full proof: 1163 of 42741 compare points rest on 20000 random cycles

Setup was +21.5 ps in func and capture at SS, from the twiddle index ``s0_index`` to ``s1_w``, and hold +11.3 ps at FF. The clocks check was stopped unfinished, because the layout was rebuilt under it (``nine-2``).

First release attempt ``release-4``
-----------------------------------

``make release`` at 1b00254 stopped in ``make occ-sim-netlist``. With SS delays, the routed core OCC cut pulses short for ``scan_en`` falls 344 to 356 ps before a ``test_clk`` rise, outside the 0.3 ns setup window that the simulation leaves out (247 errors)::

    u_pins_first core: falling output edge 0.590 ns after the PLL's and 5.162 ns after test_clk's last
      falling edge, ending a high phase of 0.042 ns: glitch or runt (capture 1863, scan_en falls 9.644 ns
      after test_clk rises, occ_en 01)

The clock-tree script delays ``scan_en`` to the two select latches until its earliest arrival is 40 ps past the later latch's ``test_clk`` rise. In this layout the latches' rises were 79.4 ps (sample) and 31.8 ps (core) apart, so the one chain of six buffers, sized for the sample latch, gave the core latch 94 ps instead of 40 ps, and its window moved 0.1 ns earlier. In release-3 both rises were 103 ps.

The same run printed two hold warnings at 0.47 ns, inside the first mode switch's window, which the run script counted as failures, because the simulator printed them ahead of the testbench line that opens the window.

Fix ``nine-2``
--------------

- Each select latch gets its own delay chain (e724a79): three buffers for the core latch (scan_en at D 73.4 ps against its rise at 31.8 ps) and six for the sample latch (129.7 against 79.4).
- The run script reads the log twice, so that a warning printed ahead of its window is still counted inside it (5dffca0). A log with a violation outside every window is still counted as a failure.

``make occ-sim-netlist`` then passed on the rebuilt layout. Without the 0.3 ns exclusion, the same simulation cuts pulses short only for falls 247 to 258 ps before a rise, against 227 to 239 ps in release-3, so the window stays within the 0.3 ns that ``signoff/pending`` gives. The other own checks had passed on ``release-4``'s layout before the stop: reset to known states, two copies on one ring, scan shift through all twelve chains (ten of 1,194 flops, 113 and 316), clock report, SLVT share 7.2% of 86,920 cells, nothing drawn in the routing blockages, and the OCC gating checks (worst +347.6 ps at SS).
