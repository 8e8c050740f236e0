First placed run
================

This was the first run of the synthesized netlist through the floorplan and placement scripts (``make floorplan place``). The netlist held 73,737 cells and 13,416 registers. It was read with ``constraints/func.sdc``, timed at SS with estimated parasitics and ideal clocks. The picture is ``doc/layout_placed.png``.

Floorplan
---------

The cell area, counted with every flop at the size of its scan twin, was 11,366 um2, against 33,516 um2 for the twelve SRAMs. At 52% this gave a core of 295.92 um and a die of 300.24 um, which is 11 um more on a side than the plan's estimate, because the cells came out at 11,400 um2 rather than 8,000. The measured utilization at the floorplan was 51.3%, since the side is rounded up to 2.16 um.

- The keep-out lies at x 71.2 to 169.9 um and y 100.7 to 199.5 um. The strips between it and the SRAM bands are 14.5 um high, so they keep their rows. With the 285 um core of the plan they would have been under 14 um and blocked.
- The three pairs of each band stand at x 2.2, 88.7 and 211.6 um. The 22.9 um of spare width lies between the second and third pairs. The north and south pins use this gap, and ``core_clk`` enters at x 194.1 um, under the planned core OCC place.
- Taps are 2,129, with 6,020 end caps.

Placement
---------

The rows left 40,671 um2 for 11,625 um2 of cells, so the target density was 0.49. Timing-driven global placement was followed by the chains, the ``scan_en`` tree (1,024, 64 and 4 buffers), ``repair_design`` (1,199 buffers, 1,747 cells resized) and detailed placement. The design then filled 52.3% of the core.

.. list-table:: Setup at SS, ideal clocks
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - core_clk
     - -419.0
     - -493,740
     - 4,271
   * - sample_clk
     - 0
     - 0
     - 0
   * - ring_clk
     - 0
     - 0
     - 0

Hold at FF with ideal clocks had 7.1 ps of slack at worst. The grid read path (SRAM, wire, side select, precoder register) had 398 ps of slack. That figure rests on the SRAM's typical view, so it is an estimate.

Worst paths
-----------

The worst paths do not come from placement:

- ``u_ifft_engine.u_butterfly.s4_high`` to ``s5_product`` has 1,250 ps of arrival through a ripple chain of ten ``FAx1`` cells, with loads under 2.3 fF. The adder has to be mapped for speed, or the stage split.
- ``u_sample_buffers.side_state`` drives about 2,000 side-select pins of the eight sample-buffer SRAMs through eight levels of buffers (-88 ps). The register should be copied per SRAM pair.
- ``u_allocator.state`` to ``u_allocator.u_sync.zeros`` misses by 177 ps, through 14 cells of control logic.

The butterfly holds 814 of the failing endpoints, the sample buffers 452, the IFFT capture registers 383 and the precoder 622.

Congestion
----------

Global routing of the placed design used 18.1% of the M2 to M7 tracks and ended with no overflow after four extra rounds. The tightest gcell reached 120% of what detailed routing can fill, at (172, 38) um over SRAM S0A1. Of the die, 7.2% lies above 100%, all of it over the SRAMs, where only M5 to M7 are open. The channels between the facing SRAMs are filled with logic.

Scan chains
-----------

The core domain has 12,975 flops, so its ten chains hold 1,297 or 1,298 each, against the limit of 1,000. With twelve scan ports this cannot be met, because the core needs at least 13 chains. The sample chain holds 113 flops and the ring chain 316. No chain ends on a synchronizer's first stage. The floorplan check fails on this point and on nothing else.

Two netlists
------------

The netlist changed between two runs on the same scripts:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - core side (um)
     - core_clk WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - first
     - 72,061
     - 293.76
     - -367.2
     - -14,418
     - 157
   * - second
     - 73,737
     - 295.92
     - -419.0
     - -493,740
     - 4,271

In the first netlist the worst paths were the precoder's weight products (``u_precoder.u_port0.ii_low``). The second added the butterfly's ripple adders.

Early sign-off
--------------

``signoff run --early`` on ``build/pnr/placed.def`` passed lock, placement (taps), exceptions and sdc, and failed constrained:

::

  FAIL  constrained  25 of 26 items passed, 319 s
          fail input_delay/func: 12 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], scan_in[1], scan_in[2] and 7 more
  SIGNOFF FAIL dunstable_ofdm (not signed off): 4 passed; failed: constrained

Once the chains are stitched, ``scan_in`` reaches the SI pins, so the functional constraints must give these ports an input delay as well.

Not checked
-----------

No clock tree, timing repair, routing, power grid analysis or IR drop was run. Slack is with ideal clocks, and the SRAM figures rest on a typical-only model.
