Routed runs 8 and 9
===================

Route-8 and route-9 are the first whole sign-off runs of the layout that blocks the row strips beside the keep-out and repairs the constant test nets at every stage (route-7's scripts). Both were started by ``make signoff`` in an empty build folder on four threads. The flow reached GDS with the ECO stage and the hand-off views in about 12 minutes, and the sign-off run took about 100 minutes.

What the runs showed
--------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - route-8
     - ab920bf
     - LVS and DRC failed on 2,997 cells and 1,025 wires missing from the GDS; hold -10.2 ps in shift at FF; every other class passed, and nothing failed under the rows for electrical, gatesim and rtl
   * - route-9
     - 9b5a3c8
     - every check passed; the verdict was FAIL only because five pending rows had nothing left under them

Route-8's GDS and DEF were not the same layout. ``make signoff`` pointed the project's own checks at the ECO's folder by setting ``FLOW_BUILD`` there, so the clock report's prerequisites matched the flow's own stage rules in that folder, and make rebuilt floorplan to route over the ECO's database. The GDS stayed the ECO's, while the DEF, netlist and parasitics that sign-off timed came from a plain rerun without the shift-mode hold repair:

::

  FAIL  lvs          0 of 3 items passed
        fail gds/cells: 2997 cells differ between the GDS and the database: FILLER_1014_920 (FILLER_ASAP7_75t_R) is not at its place in the GDS ...
  OPEN  slack        53 of 54 items passed
        fail hold/shift/FF: -0.010203 ns (at least 0), u_sample_fifo.read_ack$_DFF_P_/QN to u_sample_fifo.u_read_control_sync.meta[0]$_DFF_P_/D; 3 of 31656 endpoints miss

The hold miss is the one that the ECO stage exists for, so route-8 also shows that the stage is still needed. The own checks now take their layout from ``CHECK_BUILD``, which the flow's stage rules never name. Route-9 ran with that fix:

::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  FAIL  slack        54 of 55 items passed
        fail pending/*: nothing fails under the pending row dunstable_ofdm:slack:*: remove the row
  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row dunstable_ofdm:electrical:*: remove the row
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed

The rows for slack, electrical, gatesim, rtl and record were removed with the figures that route-9 recorded in ``runs/signoff.csv``.

Figures of route-9
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-5 or route-6
     - route-9
   * - setup slack, worst mode and corner (func and capture at SS)
     - met
     - +20.3 ps
   * - hold slack, worst (every mode at FF)
     - met after the ECO
     - +10.7 ps
   * - slew, worst pin at SS
     - 513 ps on ~test_mode (11 pins over 320 ps)
     - 243 ps, no pin over
   * - IR drop at SS, VDD and VSS
     - 1.18%, 1.09% (route-6)
     - 1.18%, 1.09%
   * - power at SS, workload
     - 115.44 mW (route-6)
     - 115.40 mW
   * - core skew and insertion (``make clock-report``)
     - 26.8 ps, 231.4 ps
     - 20.2 ps, 246.4 ps
   * - sample skew and insertion
     - 3.3 ps, 112.4 ps
     - 3.0 ps, 110.0 ps
   * - SLVT share (``make vt-share``)
     - 5.8%
     - 3.8% of 91,503 cells
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - line and branch coverage
     - passed
     - 98.6%, 98.3%

Left open
---------

- Four mutants survive (config_sample.sv:66, async_fifo.sv:125, precoder.sv:241, config_core.sv:156). The check passes its bars, but each survivor needs a better test.
- Sign-off records ``clock_skew_ns`` as 192.7 ps. The specification's skew is per tree and is measured by ``make clock-report``, which includes the SRAM clock pins (318.0 to 328.9 ps from the port, inside the flops' 316.5 to 336.7 ps).
- The IFFT's read-to-write latency (19 cycles against 9) and the cell count (79,370 against about 50,000) stay in ``signoff/pending``.
