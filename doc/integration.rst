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

Unless stated otherwise, the figures below come from run ``release-5`` of release 1.1, at commit 5dffca0, at SS (0.63 V, 100 C) on the extracted routed layout.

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

The keep-out for the chip's thermal sensor and process monitor spans x = 71.172 to 169.884 um and y = 100.71 to 199.53 um from the block's origin, one ninth of the outline, centred 40% from the west edge and halfway up beside the IFFT. It holds no cells, no rails and no wires on M1 to M4. The block's M5 and M6 straps, its M7 to M9 mesh and its own signal wires on M5 to M7 cross it.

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
     - 353.8 / 368.3 / 382.9
     - 255.3
   * - ``sample_clk``
     - DAC clock synthesizer, east
     - sample OCC, at the east edge
     - 354.5 / 356.6 / 359.7
     - 248.3
   * - ``ring_clk``
     - ring, north
     - ring mux
     - 180.9 / 184.7 / 189.0
     - 99.8

The SRAMs' clock pins sit on the core register tree, at 346.7 to 373.1 ps. The top level balances the mapper's tree against the core clock's latency from the block's port, and the specification's limit of 350 ps of insertion from each OCC is there to match that tree. The sample tree has four delay buffers at its root and the ring branch five, about 24 ps each at SS, which bring their registers to the core tree's arrival in scan shift, so the sample clock's latency from its port is about 100 ps longer than the tree itself needs. In scan shift ``test_clk`` reaches the core registers 401.0 ps after its port on average, the sample registers 411.3 ps and the ring registers 406.3 ps, within 10.2 ps of each other. The figures are from the clock report (``make clock-report``) on the layout of run ``release-12``, which is release 2.0. Skew is 29.2 ps over the core registers and SRAMs, 5.2 ps in the sample domain and 8.1 ps in the ring domain.

Each port reaches its OCC through a chain of root buffers, which takes most of the latency ahead of the gate. The clock report gives the delay from each port to the gate's output and to the mux output at SS and FF.

.. list-table::
   :header-rows: 1

   * - clock
     - port to gate output, SS / FF (ps)
     - port to mux output, SS / FF (ps)
   * - ``core_clk``
     - 141.6 / 91.6
     - 167.4 / 107.4
   * - ``sample_clk``
     - 126.6 / 81.0
     - 146.9 / 93.7
   * - ``ring_clk``
     - no gate
     - 114.6 / 73.5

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

Every port arc starts or ends at a flip-flop (or at a reset or test control), so no arc of the Liberty views passes through an SRAM. ``make sram-port-paths`` traces the SRAMs' combinational cones through every arc and times each port found in them with each mode's constraints. On release 1.1's layout (run ``rebuild-5``, the release commit's layout rebuilt) it found no port in either cone, so no path runs from an input to an SRAM pin or from an SRAM pin to an output in any mode. The block's own internal slack on the SRAM read paths rests on the SRAMs' typical-only view with a 10% derate, and is therefore an estimate.

Hold margin for flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold slack of the block is +11.8 ps, between two butterfly registers in every mode at FF. No path from or to a port is among the 15 worst hold paths of any mode's report, the last of which has +20.1 ps in capture. In release 1.0 the worst at a port was +9.0 ps, from ``ring_in_data[3]`` in capture at FF, against a minimum input delay of 0 ps after ``test_clk``'s mean arrival. Flat timing of a top with its blocks commonly reads hold a few picoseconds worse inside a block than the block alone, so the top should check hold flat at FF rather than take the margin for granted.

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

A transfer offered in the first cycle after a reset is released is not taken. After a core reset the mapper sends one beat with ``tlast`` on each stream before the next packet. The interface note gives every case in full.

Register ring
-------------

Both copies sit on one ring, and each passes every ring word on one ``ring_clk`` cycle after it arrives. A frame's ``hops`` field selects the copy: 0 for the first copy on the ring, 1 for the second. A copy passes a frame with ``hops`` above 0 with ``hops`` decremented, serves a frame with ``hops`` 0 and sets its ``done`` bit, and passes a frame with ``done`` set unchanged. Software checks ``done`` when the frame comes back. The copies need no strap or address pin, so both are the same layout. ``make ring-two-copies`` simulates two copies on one ring, a write and a read to each.

Test
----

Twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``test_clk`` at 100 MHz with ``test_mode`` and ``scan_en`` high:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops each
   * - 0 to 9
     - core
     - 1,193 or 1,194
   * - 10
     - sample
     - 113
   * - 11
     - ring
     - 316

Every chain inverts, because the kit's scan flip-flop has only an inverted output. A pattern takes 1,194 shift cycles, the longest chain, which is 11.94 us at 100 MHz; unloading the last pattern overlaps loading the next. In capture the tester drops ``scan_en`` and enables one OCC at a time (``occ_core_en`` or ``occ_sample_en``), and the enabled OCC sends exactly two full-width PLL pulses. The tester sets the resets and the OCC enables in shift and holds them through each capture, and moves ``scan_en`` only within 4.5 ns after a ``test_clk`` rise: a fall in the last 0.3 ns before a rise can cut a pulse short at the OCC output. ``scan_en`` then rises one ``test_clk`` cycle or more after its fall in a core capture, and two cycles or more in a sample capture. At other timing it must stay low for at least 10.9 ns (core) or 18.3 ns (sample). A shorter capture can return the mux to ``test_clk`` during the second pulse, which is then cut short. The block's constraints give ``scan_en`` that budget in shift, and ``make scan-en-timing`` times it through each select latch to its clock mux's select pins at SS and FF. ``scan_out`` is 0 while ``test_mode`` is 0.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at the sustained workload (60 kHz, 4,096 points), SS
     - 113.8 mW, of which the SRAMs 86.5 mW
   * - static IR drop on ``VDD``
     - 6.4 mV, 1.02% of 0.63 V, 34% of the 3% budget
   * - static IR drop on ``VSS``
     - 7.4 mV, 1.18%, 39% of the 3% budget

The drop is measured from the block's own M9 supply pins with 4 mW per SRAM at full access. The chip's grid adds its own drop, so the chip-level budget must leave the block at least these shares and may give the rest (1.98% on ``VDD``, 1.82% on ``VSS``) to its own grid. The figures are from sign-off's IR and power checks in run ``release-5``, the SRAMs' share an estimate, since they have only a typical view.
