Sensor access: three partial sign-off runs
==========================================

The chip reaches its thermal sensor and process monitor in the keep-out through a window on M5 to M7 near the keep-out's north edge and a corridor of 67 M7 tracks from there to the block's north edge (commit 11fde29). Both are routing blockages placed after the supply grid, between its straps, and the hand-off LEF is opened over them. With the new blockages the flow placed, clocked and routed the block afresh, so each run below rebuilt the layout from synthesis in the main build folder and then ran part of the sign-off with its own ``--out``.

sensor-1
--------

Commit 11fde29, ``signoff run --only timing,layout,decks``. The flow's own report gave +14.0 ps setup and +12.7 ps hold after the ECO stage, with no routing violation, and ``make layout-openings`` found nothing drawn in any routing blockage. Sign-off failed two checks:

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/SS: 65 pins over; worst hold20146/Y 0.5453 ns (at most 0.32), hold20077/Y 0.544 ns (at most 0.32)
  FAIL  slack        53 of 54 items passed
        fail setup/capture/SS: -0.025602 ns (at least 0), core_rst_n to u_config_core.cfg[130]$_DFFE_PP_/D; 41 of 31656 endpoints miss, by 0.6328 ns in all
  PASS  lvs, placement, power, grid, macros, parasitics, corners, ir (1.21% VDD, 1.13% VSS)

The DRC check had not finished when the run was stopped for the next layout.

- The ECO stage's shift-mode hold repair met 262 endpoints (worst -55.7 ps, against 3 and -10.6 ps on route-11) with 1,190 buffers, and put a BUFx2 on the net of every ``tx0_*`` and ``tx1_*`` output, after the output buffer, where it drives the board's 70 fF. repair_timing does not hold a hold buffer to the slew limit. The hold misses grew because ``test_clk`` now reaches the core OCC's mux through a BUFx6f that it shares with the ring and sample muxes, which puts the core registers 377 ps behind ``test_clk``'s port in shift, against 285 ps on route-11, while the sample registers stay at 246 ps. The output ports' hold in shift counts from ``test_clk``'s mean arrival, which the core registers set.
- In capture, ``test_mode`` routes ``core_rst_n`` past its synchronizer to every core register, and the constraints bounded that path by one core period. The hold buffers that the shift-mode ECO put on the configuration registers' inputs took the longest of these paths 80 ps past route-11's.

Fixes (e2c7675): the ECO runs repair_design after the hold repair, and the hold repair once more. The capture constraints bound the resets by one ``test_clk`` period, as they bound the OCC enables and ``scan_in``, because the tester sets the resets in shift and holds them through each capture; the integration notes state that rule.

sensor-2
--------

Commit e2c7675, ``signoff run --only timing,decks``. Slack passed in every mode and corner (54 of 54 items). repair_design had mended the 65 outputs, but the second hold round put seven hold buffers back on output nets:

::

  FAIL  electrical   13 of 19 items passed
        fail slew/func/SS: 7 pins over; worst hold21334/Y 0.548 ns (at most 0.32), hold21332/Y 0.5445 ns (at most 0.32)
  PASS  slack        54 of 54 items passed
  PASS  lvs          7 of 7 items passed

Fix (fecafd7): the output ports' nets are ``dont_touch`` through both hold rounds, so that the buffers go ahead of the output buffers. The ECO then inserted 1,358 and 13 hold buffers, none on a port's net, and repair_design found nothing to mend.

sensor-3
--------

Commit fecafd7, ``signoff run --only timing``. Every timing check that had reported when the release run was started had passed:

::

  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        54 of 54 items passed
  PASS  corners      14 of 14 items passed

The constraint checks (sdc, constrained, exceptions, clocks) were still running then, and the release run repeats every check on this layout.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - hold (ps)
     - slew pins over
     - shift-mode hold buffers
   * - route-11
     - +20.3
     - +10.7
     - 0
     - 240
   * - sensor-1
     - -25.6 (capture, ``core_rst_n``)
     - 
     - 65
     - 1,190
   * - sensor-2
     - met
     - met
     - 7
     - 1,190 and 20
   * - sensor-3
     - met
     - met
     - 0
     - 1,358 and 13

Not looked into: the ``test_clk`` buffering that changed between route-11 and these layouts is left to the flow's port repair, not built by a script, so it can change again with any placement.
