scan_en timing on the release-2 layout
======================================

``scan_en`` was timed in shift on the routed layout of run ``release-2`` (the ECO copy's ``final.def``, ``final_ss.spef`` and ``final_ff.spef``, copied into a build folder of its own) with ``make scan-en-timing``. The session reads ``constraints/shift.sdc`` and then ``constraints/scan_en.tcl``, so ``scan_en`` is free and keeps its shift budget of 4.5 ns at most and 0 ns at least after ``test_clk``'s mean arrival. Both corners passed.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``u_core_occ.u_select_latch/D`` setup, hold
     - +4,718.1 ps, +351.8 ps
     - +4,933.4 ps, +202.4 ps
   * - ``u_sample_occ.u_select_latch/D`` setup, hold
     - +4,718.1 ps, +351.8 ps
     - +4,933.3 ps, +202.4 ps
   * - worst SE setup, ``u_precoder.u_port0.ii_high[1][15]$_DFF_P_/SE``
     - +3,887.7 ps
     - +4,506.6 ps
   * - worst SE hold, ``u_ifft_engine.captured[271]$_DFFE_PP_/SE``
     - +221.6 ps
     - +101.2 ps

::

    u_ifft_engine.captured[271]$_DFFE_PP_/SE     hold       221.6     609.4     387.8     369.4
    scan_en_timing: PASS SS, 6 checks met, times in ps
    u_ifft_engine.captured[271]$_DFFE_PP_/SE     hold       101.2     343.7     242.5     227.8
    scan_en_timing: PASS FF, 6 checks met, times in ps

The first version searched from the ``scan_en`` port. Each such search filtered the arrivals of the whole layout again and ran for over ten minutes without a result, so the check now searches by endpoint and requires the reported path to start at ``scan_en``. The timer also gave each latch a setup slack of 0, because ``scan_en`` arrives after the latch opens and the timer counts that as borrowed time. The margins above are against the closing ``test_clk`` rise.

The bad input (``tests/cases/scan_en_bad.v`` with ``scan_en_bad.sdc``) fails as required::

    scan_en_timing: FAIL found 1 select latches (DLL* cells named *u_select_latch), two expected
    scan_en_timing: FAIL u_first/SE setup: slack -271.4 ps (data 9936.6 ps, required 9665.1 ps, clock latency 25.0 ps)

Not checked:

- The latch outputs stay held, so the path from each latch through the AND to its mux select, which cut the pulse in the OCC simulation, is not timed. The 0.2 ns window still rests on the tester. (Commit 4263888 added that path to the check; its first run is in ``release-1.1.rst``, under ``rebuild-5``.)
- The earliest arrival counts from ``test_clk``'s mean arrival at the registers, as every port budget does. Counted from the ``test_clk`` pin instead, ``scan_en`` would arrive a few hundred ps earlier and the SE hold margins (+101.2 ps at FF) may not hold. That variant was not run.
- ``make signoff`` with the new check, and ``make ci``, were not run. ``make scan-en-timing-case`` was run alone.
