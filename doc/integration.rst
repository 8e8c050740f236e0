Integration notes
=================

These notes are for the owner of the vector signal generator's top level, which places two copies of Dunstable-OFDM, one per RF output pair. ``make handoff`` builds the views in ``build/handoff`` and lists them, with the corner and mode of each, in ``build/handoff/MANIFEST``:

.. list-table::
   :header-rows: 1

   * - view
     - files
     - corner and mode
   * - layout
     - ``final.gds``
     - all
   * - netlist
     - ``final.v``, after the ECO stage
     - all
   * - abstract
     - ``dunstable_ofdm.lef``
     - all
   * - timing model
     - ``dunstable_ofdm_MODE_CORNER.lib``
     - each of ``func``, ``shift``, ``capture`` at SS and FF
   * - parasitics
     - ``final_ss.spef``, ``final_ff.spef``
     - SS and FF; ASAP7 has one set of extraction rules, so the two files are the same
   * - constraints
     - ``dunstable_ofdm_MODE_CORNER.sdc``
     - each mode at SS and FF

Unless stated otherwise, the figures below come from run ``release-13`` of release 3.0, at commit 964407a, at SS (0.63 V, 100 C) on the extracted routed layout.

Placement and pins
------------------

The outline is 300.24 um square. The block is placed unrotated so that its pin edges face their neighbours.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``re_*``, ``desc_*``
     - the modulation mapper, abutting
   * - east
     - ``tx0_*``, ``tx1_*``, ``sample_clk``, ``sample_rst_n``
     - the upconverter, 0.4 mm away
   * - north
     - ``ring_*``
     - the register ring
   * - south
     - ``core_clk``, ``core_rst_n``, ``test_clk``, ``test_mode``, ``scan_en``, ``occ_core_en``, ``occ_sample_en``, ``scan_in``, ``scan_out``
     - the PLL, reset and test controller

Signal pins are on M4 (west and east) and M5 (north and south). Signals use M1 to M7 inside the block, and M8 and M9 carry only the supply mesh.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on the M9 straps of the block's mesh: 14 straps of each net, 1.6 um wide at a pitch of 21.6 um, running the full height of the block. The chip's grid lands on them from its own bumps or upper straps. The M8 straps below run at the same pitch across the block.

Keep-out and the sensor
~~~~~~~~~~~~~~~~~~~~~~~

The keep-out for the chip's thermal sensor and process monitor spans x = 70.038 to 170.154 um and y = 99.90 to 200.34 um from the block's origin. It holds the square of one ninth of the outline, 100.08 um on a side at x = 70.056 to 170.136 um and y = 100.08 to 200.16 um, centred 40% from the west edge and halfway up beside the IFFT, and is widened to whole sites and rows. It holds no cells, no rails and no wires on M1 to M4. The block's M5 and M6 straps, its M7 to M9 mesh and its own signal wires on M5 to M7 cross it.

The sensor is placed by the top level anywhere inside the keep-out, on the standard-cell rows of the top's own grid. Its wires reach it this way:

- Inside the keep-out, on M1 to M4, which the block leaves empty.
- Up through a window at x = 121.716 to 126.036 um and y = 192.72 to 196.72 um, near the keep-out's north edge, where M5, M6 and M7 are empty too. The top's via stacks (V4 to V6) stand there.
- North on M7 through a corridor over the same x range from the window to the block's north edge at y = 300.24 um. M7 is vertical with a pitch of 0.064 um, so the corridor holds 67 tracks. Nothing of the block is drawn there on M7, and the block's M6 and M8 straps pass below and above it.

The sensor's supply comes the same way. The block's straps over the keep-out are not pins and must not be tapped. The LEF abstract obstructs every layer over the whole block except the keep-out on M1 to M4, the window on M5 to M7 and the corridor on M7. ``make handoff`` checks the abstract for that, and ``make layout-openings`` checks that the final GDS has nothing drawn in any of those boxes.

Clocks
------

Each functional clock enters a port and passes the block's own clock controller before its tree. The core and sample clocks each have an OCC: a clock gate and a clock mux, the mux choosing between the gated PLL clock and ``test_clk``. The ring clock has only a mux. The tree is built below the mux.

.. list-table::
   :header-rows: 1

   * - clock
     - source, port edge
     - root of the tree
     - port to register latency, min / mean / max (ps)
     - insertion from the OCC's gate input (ps)
   * - ``core_clk``
     - core PLL, south
     - core OCC, east of the keep-out at mid-height
     - 371.9 / 387.4 / 408.0
     - 284.3
   * - ``sample_clk``
     - DAC clock synthesizer, east
     - sample OCC, at the east edge
     - 396.9 / 398.8 / 401.5
     - 292.3
   * - ``ring_clk``
     - ring, north
     - ring mux
     - 203.3 / 208.4 / 213.3
     - 123.0

The SRAMs' clock pins sit on the core register tree, at 381.3 to 395.0 ps. The top level balances the mapper's tree against the core clock's latency from the block's port, and the specification's limit of 350 ps of insertion from each OCC is there to match that tree. The sample tree and the ring branch each have six delay buffers at their root, about 24 ps each at SS, which bring their registers to or just past the core tree's arrival in scan shift, so the sample clock's latency from its port is about 150 ps longer than the tree itself needs. In scan shift ``test_clk`` reaches the core registers 422.1 ps after its port on average, the sample registers 453.9 ps and the ring registers 450.9 ps, within 31.8 ps of each other. The figures are from the clock report (``make clock-report``) on the layout of run ``release-13``, which is release 3.0. Skew is 36.1 ps over the core registers and SRAMs, 4.6 ps in the sample domain and 10.0 ps in the ring domain.

Each port reaches its OCC through a chain of root buffers, which takes most of the latency ahead of the gate. The clock report gives the delay from each port to the gate's output and to the mux output at SS and FF.

.. list-table::
   :header-rows: 1

   * - clock
     - port to gate output, SS / FF (ps)
     - port to mux output, SS / FF (ps)
   * - ``core_clk``
     - 137.6 / 89.1
     - 166.9 / 106.4
   * - ``sample_clk``
     - 123.4 / 78.8
     - 143.5 / 91.4
   * - ``ring_clk``
     - no gate
     - 115.7 / 74.3

Core, sample and ring are asynchronous to each other inside the block, and the top needs no relation between them.

Constraints
-----------

``build/handoff`` holds one SDC for each mode (``func``, ``capture``, ``shift``) and corner (``ss``, ``ff``), named ``dunstable_ofdm_MODE_CORNER.sdc``; its ``MANIFEST`` lists every file with its corner and mode. Each SDC stands alone: it sources nothing and holds no Tcl procedure or variable, only the block's clocks, case analysis, derates, drivers and loads, port delays and exceptions, each exception with the reason written above it. They are written by ``make handoff`` from the committed constraints in ``constraints/``, which sign-off reads.

The block's port budgets count from the mean arrival of each clock at its registers, which the committed constraints take from the routed tree through the sign-off command's helper (``-reference_pin`` on a register near the mean). The hand-off SDCs carry that arrival in the figures instead, so every delay counts from the clock's edge at the block's port, with the clocks propagated: an input's ``-max`` is its budget plus the late arrival at the reference register and its ``-min`` the early arrival; an output's ``-max`` is its budget less the late arrival and its ``-min`` less the early one. Late and early are what OpenSTA takes from a reference pin on the two sides. The arrival differs between the corners, so each corner has its own file; time each corner with its own. Each file's header lists the arrivals that it carries.

``read_check.txt`` records the read check of every file: OpenSTA reads it on the hand-off netlist, SPEF and the kit's Liberty with no object that matches nothing and no error, and each port's worst setup and hold slack is within 1 ps of that under the committed constraints.

Note that OpenSTA passes no clock edge through an ASAP7 clock gate whose test enable is held at 1, as each OCC's gate is in functional mode, because the kit's Liberty puts a ``when`` condition on the gate's clock arc. With the kit's Liberty as shipped, every register behind an OCC is then unclocked. The read check and the sign-off command read a copy of the kit's sequential library without that condition, and a top that times the block flat in OpenSTA must do the same.

Port budgets
------------

Each budget is the outside delay that the block allows, counted from the mean arrival of the clock at the block's registers. The hand-off constraints give each one as a plain number with that arrival folded in, separately for SS and FF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``capture``
     - ``shift``
   * - ``re_*``, ``desc_*`` inputs
     - 320 ps, ``core_clk``
     - 320 ps, ``core_clk``
     - 4.5 ns, ``test_clk``
   * - ``re_tready``, ``desc_tready``
     - 360 ps, ``core_clk``
     - 360 ps, ``core_clk``
     - 4.5 ns, ``test_clk``
   * - ``tx0_*``, ``tx1_*``
     - 1,000 ps, ``sample_clk``
     - 1,000 ps, ``sample_clk``
     - 4.5 ns, ``test_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 5.0 ns, ``ring_clk``
     - 5.0 ns, ``test_clk``
     - 5.0 ns, ``test_clk``
   * - ``scan_in``
     - 4.5 ns, ``test_clk``
     - 4.5 ns, ``test_clk``
     - 4.5 ns, ``test_clk``
   * - ``scan_out``
     - constant 0
     - 4.5 ns, ``test_clk``
     - 4.5 ns, ``test_clk``
   * - ``scan_en``, ``test_mode``, ``occ_*_en``
     - held by case analysis
     - 4.5 ns, ``test_clk``
     - 4.5 ns, ``test_clk``
   * - ``core_rst_n``, ``sample_rst_n``
     - asynchronous
     - asynchronous
     - 4.5 ns, ``test_clk``
   * - ``ring_rst_n``
     - asynchronous
     - asynchronous
     - 5.0 ns, ``test_clk``

The minimum delay of every budget is 0 ps after the mean arrival.

Timing views and how the top times each mode
--------------------------------------------

The Liberty views are written one corner a session from the mode's constraints without driving cells, so that the top's own driver is not counted twice. ``func`` is functional operation (``test_mode`` and ``scan_en`` at 0). ``shift`` times every port against ``test_clk`` with ``test_mode`` and ``scan_en`` at 1. ``capture`` has ``test_mode`` at 1 and ``scan_en`` at 0: the AXI4-Stream ports and the samples are timed to the PLL clocks at their functional periods, because each OCC passes two PLL pulses, and the ring and test ports to ``test_clk``.

The top times shift with the shift views, its own ``test_clk`` and its scan ports held as in the block's shift constraints, and capture with the capture views at the functional periods. For flat timing, the top reads the netlist, the SPEF of the corner and the mode's SDC of the same corner.

Every port arc starts or ends at a flip-flop (or at a reset or test control), so no arc of the Liberty views passes through an SRAM. ``make sram-port-paths`` traces the SRAMs' combinational cones through every arc and times each port found in them with each mode's constraints. On release 3.0's layout (run ``release-13``) it found no port among the 1,740 startpoints of the SRAM inputs or the 2,304 endpoints of their outputs, so no path runs from an input to an SRAM pin or from an SRAM pin to an output in any mode. The block's own internal slack on the SRAM read paths rests on the SRAMs' typical-only view with a 10% derate, and is therefore an estimate.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold slack of the block is +21.7 ps at FF in every mode, into the scan input of the IFFT engine's ``key[6]`` register (sign-off, run ``release-13``). The worst paths at the ports were not listed again for release 3.0. Flat timing of a top with its blocks commonly reads hold a few picoseconds worse inside a block than the block alone, so the top should check hold flat at FF rather than take the margin for granted.

Resets
------

Each domain has its own reset, synchronized inside the block on assertion and on release. A reset of one domain alone does this at the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - at the ports
   * - ``core_rst_n``
     - ``re_tready`` and ``desc_tready`` fall at the third ``core_clk`` edge after the assertion, and no beat is taken while the core is in reset. The grid and sample buffers are emptied and the FIFO is flushed from both sides, so the samples in flight are lost. After the release each stream is discarded up to and including its first ``tlast``, and output starts again with the first symbol after an apply and ``run``.
   * - ``sample_rst_n``
     - ``tx0_valid`` and ``tx1_valid`` fall at the third ``sample_clk`` edge after the assertion. The symbol being sent is dropped. After the release the sample domain takes its settings from the core with no software action, and output restarts at the next symbol boundary.
   * - ``ring_rst_n``
     - The ring node and the staged registers return to their reset values, and nothing is loaded into the running carrier. Because ``run`` resets to 0, the block stops at the next symbol boundary.

A transfer offered in the first cycle after a reset is released is not taken. After a core reset the mapper sends one beat with ``tlast`` on each stream before the next packet. The interface note gives the shortest low time of a reset input and every case in full.

Register ring
-------------

Both copies sit on one ring, and each passes every ring word on one ``ring_clk`` cycle after it arrives. A frame's ``hops`` field selects the copy: 0 for the first copy on the ring, 1 for the second. A copy passes a frame with ``hops`` above 0 with ``hops`` decremented, serves a frame with ``hops`` 0 and sets its ``done`` bit, and passes a frame with ``done`` set unchanged. Software checks ``done`` when the frame comes back. The copies need no strap or address pin, so both are the same layout. ``make ring-two-copies`` simulates two copies on one ring, a write and a read to each.

Test
----

Twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``test_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high. They hold every flip-flop of the function, 12,399 in all, and the OCCs' pulse counters and synchronizers are the only flip-flops off them. In shift all three trees take ``test_clk``, so a chain may pass from one tree to another. The table gives each chain's trees in shift order, from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - chains
     - trees in shift order
     - flip-flops each
   * - 0 to 2, 4 to 6, 8, 9
     - core
     - 1,033
   * - 3, 7
     - core
     - 1,034
   * - 10
     - sample (114), then core (919)
     - 1,033
   * - 11
     - ring (316), then core (718)
     - 1,034

Every chain inverts, because the kit's scan flip-flop has only an inverted output. A pattern takes 1,034 shift cycles, the longest chain, which is 10.34 us at 100 MHz, and unloading the last pattern overlaps loading the next. In capture the tester drops ``scan_en`` and enables one OCC at a time (``occ_core_en`` or ``occ_sample_en``), and the enabled OCC sends exactly two full-width PLL pulses. The ring tree runs on ``test_clk`` in capture too, so the ring flip-flops capture at each ``test_clk`` rise while ``scan_en`` is low. A flip-flop behind an OCC that is not pulsing holds its loaded bit, so in a sample capture the core flip-flops of chains 10 and 11 keep what was shifted in, and in a core capture the sample flip-flops of chain 10 do. The tester sets the resets and the OCC enables in shift and holds them through each capture, and moves ``scan_en`` only within 4.5 ns after a ``test_clk`` rise: a fall in the last 0.3 ns before a rise can cut a pulse short at the OCC output. ``scan_en`` then rises one ``test_clk`` cycle or more after its fall in a core capture, and two cycles or more in a sample capture. At other timing it must stay low for at least 10.9 ns (core) or 18.3 ns (sample). A shorter capture can return the mux to ``test_clk`` during the second pulse, which is then cut short. The block's constraints give ``scan_en`` that budget in shift, and ``make scan-en-timing`` times it through each select latch to its clock mux's select pins at SS and FF. ``scan_out`` is 0 while ``test_mode`` is 0.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the sustained workload (60 kHz, 4,096 points), SS
     - 114.5 mW
   * - static IR drop on ``VDD``
     - 14.6 mV, 2.32% of 0.63 V, 77% of the 3% budget
   * - static IR drop on ``VSS``
     - 8.4 mV, 1.33%, 44% of the 3% budget

The drop is measured from the block's own M9 supply pins with 4 mW per SRAM at full access. The chip's grid adds its own drop, so the chip-level budget must leave the block at least these shares and may give the rest (0.68% on ``VDD``, 1.67% on ``VSS``) to its own grid. The ``VDD`` figure peaks at two core clock-tree buffers at x = 170.9 um, y = 89.4 um, at the west end of rows that stop at the blocked strip south of the keep-out, where the rail is fed from the east. The figures are from sign-off's IR and power checks in run ``release-13``, the SRAMs' share an estimate, since they have only a typical view.
