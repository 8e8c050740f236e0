Three-stage butterfly at placement
==================================

The schedule in the specification's section on the read-to-write latency needs a butterfly of three register stages. ``ifft_butterfly`` was cut from seven stages to three, and the run judged the whole design at placement, at SS with the 5% derates, the 3% uncertainty, the scan flops and the OCC clock gates of ``constraints/func.sdc``.

Form
----

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - index (beside the engine's operand register)
     - exponents of outputs 1 to 3, octant mirror and quadrant, six copies of the table index
   * - 1
     - each radix-4 or radix-2 sum with its rounding as one sum, scaling shift, saturation to 16 bits; in parallel the table lookup, octant swap and quadrant sign of each twiddle
   * - 2
     - each complex product as two partial sums, over the signed high 7 and the unsigned low 8 bits of the 15-bit twiddle, with the rounding constant in the low sum
   * - 3
     - the two parts added, the rounding shift and saturation of outputs 1 to 3

The engine hands the butterfly the slot's exponent a cycle ahead of its operands, so the twiddle path has a register more than the data path and the lookup runs beside the sums. Results leave four cycles sooner, so the engine writes A and B in phase 6 and D and C in phase 7 of the period after the read instead of phases 2 and 3 two periods later. The read-to-write latency falls from 19 to 15 cycles, which the engine's assertions hold in every bench run (``WRITE_DELAY`` 14, ``READ_TO_WRITE`` 15). In this engine a four-stage butterfly would give no gain: its writes would fall on the read phases 0 and 1 of the next group, and the first free phases after them give 19 again.

The butterfly keeps 1,010 flip-flops against 2,285, and the netlist 12,914 against 14,261.

Bench
-----

The arithmetic is unchanged bit for bit. ``make test THREADS=4`` passed all twelve runs, and a run of lock, design, bench, coverage and mutants (``bfly3-ci``) passed::

    PASS  bench        18 of 18 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 938 s
    figures: bench_ifft_cycles=12296

All 30 drawn mutants and all 20 of the control set were caught. Mutant 90 (``async_fifo.sv:125``) is still caught by ``test_modes`` and mutant 99 (``precoder.sv:241``) by ``backpressure``.

The first bench run hung in ``test_modes`` until its watchdog. The sample domain stops where test mode is entered, and with the output four core cycles earlier the second of the sample OCC's two pulses sent the sample. ``tx0_valid`` then stayed high, and ``leave_test_mode`` waits for it to fall with the sample clock stopped. The test now enters test mode at the sample clock fall after one that sent a sample, whatever the pipeline's depth (1afe346). It passed on the release 1.0 RTL as well.

Timing at placement
-------------------

Run ``bfly3-1`` took the new RTL through the flow as it stood. The butterfly met with +35.6 ps, but the block missed by 374.1 ps on precoder paths:

::

    place: core_clk   WNS   -374.1 TNS    -3761.8
     9   21.6  339.7  214.9  214.9 ^ u_precoder.u_port0.code_i[1][0][7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     7   20.0  294.2  228.6  443.5 v _081151_/Y (INVx1_ASAP7_75t_R)

Repair had ended at +40.2 ps with no failing endpoint, so the loss came from the legalization after it. Global placement left 232 cells inside the keep-out (641 in the placement of commit 51320e3), and legalization pushed them to its edges, up to 56.3 um away. Cells of the path above sat at x = 110 to 115 um after global placement, and at x = 70 um and at (125, 85) um after legalization. The placement of 51320e3 misses by 60.4 ps on a precoder path too, whose cells legalization moved by up to 27 um from their places after global placement.

The placement script now legalizes once before ``buffer_ports`` and repair (ce778fa), so that repair works on legal positions. Run ``bfly3-2`` placed the same netlist and met everywhere. The final legalization moved nothing.

.. list-table::
   :header-rows: 1

   * - run
     - butterfly
     - setup at SS, block (ps)
     - TNS (ps)
     - setup at SS, butterfly (ps)
     - hold at FF (ps)
     - latency (cycles)
   * - placement of 51320e3
     - seven stages
     - -60.4
     - -294.8
     - +22.5
     - +6.9
     - 19
   * - ``bfly3-1``
     - three stages
     - -374.1
     - -3,761.8
     - +35.6
     - +3.7
     - 15
   * - ``bfly3-2``
     - three stages, legalized before repair
     - +39.0
     - 0
     - +40.8
     - +3.7
     - 15

The worst paths of ``bfly3-2`` at SS:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ps)
     - limited by
   * - ``u_precoder.u_phase_multiplier.weight_q[0][0][3]``
     - ``u_precoder.u_phase_multiplier.qq[0][0][16]``
     - +39.0
     - the precoder's byte products, unchanged
   * - ``u_ifft_engine.u_butterfly.s1_w[1][3][2]``
     - ``u_ifft_engine.u_butterfly.s2_low_im[1][15]``
     - +40.8
     - the low partial sum of stage 2, behind a twiddle bit with 8 loads and an AND with 16
   * - ``u_ifft_engine.u_butterfly.s1_w[0][3][9]``
     - ``u_ifft_engine.u_butterfly.s2_high_im[0][23]``
     - +42.2
     - the high partial sum of stage 2
   * - ``u_ifft_engine.u_butterfly.s0_index[0][0][2]``
     - ``u_ifft_engine.u_butterfly.s1_w[0][2][9]``
     - +42.7
     - table lookup, octant swap and quadrant sign
   * - ``u_ifft_engine.operand_radix2``
     - ``u_ifft_engine.u_butterfly.s1_y0[9]``
     - +47.0
     - the radix-4 sum, scaling and saturation
   * - ``u_ifft_engine.u_butterfly.s2_high_im[1][0]``
     - ``u_ifft_engine.u_butterfly.out_saturated``
     - +59.7
     - the sum of the two parts and the saturation flags
   * - ``u_ifft_engine.slot_group[54]``
     - ``u_ifft_engine.operand[69]``
     - +65.9
     - the lane selection in front of the add stage

The worst hold at FF is +3.7 ps, from ``scan_in[7]`` to ``u_ifft_engine.captured[8]``, and +10.0 ps between registers (``u_ifft_engine.operand[113]`` to ``operand[49]``). Global routing at placement left no overflow in either run. All figures are the flow's own timer with ideal clocks and placement parasitics (``build/pnr*/reports``). No stage of the butterfly limits the block, so no further RTL change was made, and no deeper form was needed.

After placement
---------------

``bfly3-2`` was taken on through the clock tree, routing and the ECO stage to ``build/pnr/eco/final.def``, without the GDS and the views, and ran sign-off's slack check on it (``bfly3-route``). The flow's timer kept setup and hold positive at every stage:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS, ``bfly3-2`` (ps)
     - hold at FF, ``bfly3-2`` (ps)
     - setup at SS, 51320e3 (ps)
     - hold at FF, 51320e3 (ps)
   * - clock tree, after repair
     - +34.8
     - +10.1
     - +28.9
     - +10.1
   * - global route, after repair
     - +31.0
     - +10.8
     - +14.9
     - +9.4
   * - extracted routed layout
     - +35.1
     - +10.5
     -
     -
   * - after the ECO stage
     - +35.1
     - +11.8
     -
     -

Sign-off's slack check passed on the layout after the ECO stage, in all three modes and at SS, TT and FF::

    PASS  slack        54 of 54 items passed, 1634 s
    figures: period_ns=0.88889 setup_slack_ns=0.042036 hold_slack_ns=0.011535

The worst setup path at SS, in functional and capture mode, is in the precoder (``u_precoder.u_phase_multiplier.weight_i[1][0][1]`` to ``ii[1][0][16]``, +42.0 ps). The butterfly's worst is +43.1 ps (``s1_w[1][3][10]`` to ``s2_high_im[1][23]``), and its next three paths, all from ``s1_w`` into the high partial sums, lie within 2 ps of it. The worst hold at FF is +11.5 ps, from ``u_precoder.u_port0.weight_high[0][1]`` to ``u_precoder.u_port1.iq_high[1][13]``, and +12.0 ps in the engine (``operand[65]`` to ``operand[67]``).

The detailed router ended with no violations of its own count, but reported 187 among cells, supplies, fill and blockages that it leaves uncounted (4 in the route of 51320e3). DRC was not run, so these are not judged.

Other checks
------------

- ``make equivalence-placed`` on ``bfly3-2``: equivalent (exit 0).
- ``make check-floorplan`` on ``bfly3-2``: the bad case fails as it must, and the floorplan and placed checks pass with no fault.
- ``make synth-units`` on the three-stage RTL: the specification's cell figures follow it. The README keeps release 1.0's figures.
- The early sign-off run (``--early``) on both placed DEFs: lock, placement (taps), sdc, constrained and exceptions passed. It does not judge slack, and it refuses ``--only``, so the placement figures above come from the flow's reports.

RTL comparison
--------------

Sign-off's ``rtl`` check, alone with four threads on the routed layout of ``bfly3-route`` (``bfly3-rtl``), passed in 1,085 s with the renamed ``[[retimed]]`` arrays (``s0_index``, ``s1_factor``, ``s1_w``)::

  PASS  rtl          7 of 7 items passed, 1085 s
          note: not a full proof: 1157 of 44346 compare points rest on 20000 random cycles

Of the 1,157 points in ``points.txt``, the butterfly holds ``s1_factor`` (192, listed), the partial sums ``s2_high_re``, ``s2_high_im`` (66 each), ``s2_low_re`` and ``s2_low_im`` (54 each), and ``s1_y0`` (32). The precoder's byte and port products are the same as in release 1.0. One sample-buffer SRAM's ``we_in`` is undecided, where release 1.0 had one ``ce_in``.

Not run or not checked:

- A whole sign-off run on the three-stage RTL: DRC, LVS, the GDS, clocks, electrical, power, IR drop, gatesim and the equivalence of the final netlist.
- The project's own checks on the routed layout (OCC simulation on the netlist, scan shift, ``scan_en`` timing, clock report, OCC gating).

The CI script, ``make ci`` on a clean clone of e76d68f with an empty home folder, passed in 22 minutes, beside the ``bfly3-rtl`` run on four further threads.
