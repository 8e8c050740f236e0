Placement with adder cells barred and timing repair
===================================================

The first placed run missed the core clock by 419 ps at SS (``floorplan-first.rst``). The worst paths were read before anything was changed.

Cause
-----

Every one of the worst paths ran through a ripple of slow adder cells that synthesis had chosen for the butterfly's product sum:

::

     1    0.6   57.6   31.8  128.6 ^ _082678_/CON (FAx1_ASAP7_75t_R)
     1    1.6   30.4   29.9  158.5 v _082679_/Y (INVx1_ASAP7_75t_R)
     ... eight more FAx1 and INVx1 pairs ...
                            1250.0   data arrival time
                            -419.0   slack (VIOLATED)

``FAx1`` is a single-stage mirror adder with a weak output, about 66 ps a bit with its inverter at SS. Synthesis rated the chain as met by its own estimate, and the placement stage had only ``repair_design``, which fixes slew and load but not setup. A second group of misses came from wide fanouts in the RTL: the PBCH window count (129 loads), the sample-buffer side state (about 2,000 select pins) and the sync-sequence control.

Fix
---

- Synthesis no longer uses ``FAx1`` and ``HAxp5``, so every sum is built from ordinary gates with a carry network that follows the timing.
- The placement stage runs ``repair_timing -setup`` after ``repair_design``.
- The RTL was changed at the causes: the PBCH window shifts one place a cycle, each sample-buffer SRAM has its own copy of the side state, the sync controls are registered, the butterfly's product sum is split in two halves, and the multipliers' operands are copied per product.

Results
-------

All figures are at SS with ideal clocks and placement parasitics, from ``build/pnr/reports``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core WNS (ps)
     - core TNS (ps)
     - hold at FF (ps)
     - SLVT
   * - place-1
     - first netlist
     - -419.0
     - -493,740
     - +7.1
     -
   * - place-2
     - no adder cells, ``repair_timing``, RTL as in place-1
     - +17.8
     - 0
     -
     - 3.2%
   * - place-3
     - with the RTL fixes, ``BFLY_WIDTH`` 16
     - -5.9
     - -5.9
     - +5.5
     - 2.1%
   * - place-4
     - ``BFLY_WIDTH`` 14, commit bd66c46
     - +12.4
     - 0
     - +7.2
     -

In place-3 the only miss was the core reset's fanout tree, 5.9 ps short, which the clock-tree stage repairs. Place-4 is the start of the routed run ``route-1``.
