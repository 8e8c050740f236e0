Integration notes
=================

These notes are for the owner of the vector signal generator's top level, which places two copies of Dunstable-OFDM, one per RF output pair. The block is delivered as GDS, a gate-level netlist, a LEF abstract, Liberty views at SS and FF, SPEF, and the constraints of its three modes. ``make handoff`` collects them in ``build/handoff``.

Placement and pins
------------------

The outline is square, about 300 um on a side, and the block is placed unrotated so that its pin edges face their neighbours.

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

Signals use M1 to M7 inside the block. The supply pins are on the M8 and M9 mesh.

A keep-out of one ninth of the outline, centred 40% from the west edge and halfway up, is left for the chip's thermal sensor and process monitor. It holds no cells and no routing below M5. The sensor is placed there by the top level. In the routed block the keep-out spans x = 71.712 to 171.126 um and y = 101.52 to 200.88 um from the block's origin. The LEF abstract in ``build/handoff`` leaves that box open on M1 to M4 and on the Vt layers, while M5 and above stay obstructed over the whole block. The block surrounds the keep-out on M1 to M4 as well, so this abstract gives the sensor no path out of it yet. Which tracks above M4 the sensor's wiring may take is still open.

Clocks
------

Each functional clock enters a port and passes the block's own OCC (a clock gate and a clock mux) before its tree. The top level balances the mapper's tree against the latency from the block's clock port to its registers:

.. list-table::
   :header-rows: 1

   * - clock
     - port to register latency, min / mean / max (ps)
     - insertion from the OCC's gate input (ps)
   * - ``core_clk``
     - 316.5 / 327.1 / 336.7
     - 246.4
   * - ``sample_clk``
     - 149.6 / 150.8 / 152.7
     - 110.0
   * - ``ring_clk``
     - 142.3 / 144.0 / 146.8
     - 104.6

The figures are from the clock report (``make clock-report``) at SS on the extracted routed layout of run ``route-10``, the signed-off layout. The SRAMs' clock pins sit on the core register tree, at 318 to 329 ps. In scan shift ``test_clk`` reaches the core registers 285 ps after its port on average, the sample registers 249 ps and the ring registers 263 ps.

Core, sample and ring are asynchronous to each other inside the block. The mapper's AXI4-Stream ports are timed to ``core_clk`` (input 320 ps, ``tready`` 360 ps), the samples to ``sample_clk`` (1,000 ps) and the ring to ``ring_clk`` (5.0 ns).

Constraints
-----------

``build/handoff`` holds one SDC for each mode (``func``, ``capture``, ``shift``) and corner (``ss``, ``ff``), named ``dunstable_ofdm_MODE_CORNER.sdc``; its ``MANIFEST`` lists every file with its corner and mode. Each SDC stands alone: it sources nothing and holds no Tcl procedure or variable, only the block's clocks, case analysis, derates, drivers and loads, port delays and exceptions, each exception with the reason written above it. They are written by ``make handoff`` from the committed constraints in ``constraints/``, which sign-off reads.

The block's port budgets count from the mean arrival of each clock at its registers, which the committed constraints take from the routed tree through the sign-off command's helper (``-reference_pin`` on a register near the mean). The hand-off SDCs carry that arrival in the figures instead, so every delay counts from the clock's edge at the block's port, with the clocks propagated: an input's ``-max`` is its budget plus the late arrival at the reference register and its ``-min`` the early arrival; an output's ``-max`` is its budget less the late arrival and its ``-min`` less the early one. Late and early are what OpenSTA takes from a reference pin on the two sides. The arrival differs between the corners, so each corner has its own file; time each corner with its own. Each file's header lists the arrivals that it carries.

``read_check.txt`` records the read check of every file: OpenSTA reads it on the hand-off netlist, SPEF and the kit's Liberty with no object that matches nothing and no error, and each port's worst setup and hold slack is within 1 ps of that under the committed constraints.

Register ring
-------------

Both copies sit on one ring. A frame's hop count selects the copy: 0 for the first copy on the ring, 1 for the second. The copy that serves a frame sets its ``done`` bit, and the other passes it on unchanged, so software checks ``done`` when the frame returns.

Resets
------

Each domain has its own reset, synchronized inside the block on assertion and on release. After a core reset the mapper sends one beat with ``tlast`` on each stream before the next packet; software then applies the settings and sets ``run``. A sample reset needs no software action. The interface note gives the outcome of each reset.

Test
----

Twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``: ten in the core domain, one in the sample domain and one in the ring domain, each shifted by ``test_clk`` with ``test_mode`` and ``scan_en`` high. In capture the tester drops ``scan_en`` and enables one OCC at a time (``occ_core_en`` or ``occ_sample_en``); the enabled OCC sends exactly two PLL pulses. ``scan_en`` must stay low for at least six PLL cycles plus half a ``test_clk`` period per capture. ``scan_out`` is 0 while ``test_mode`` is 0.

Power
-----

The block's static IR drop is held to 3% of the supply per rail at SS (0.63 V), measured from its own supply pins with 4 mW per SRAM at full access. The chip's grid adds its own drop on top, so the chip-level budget must leave the block its share.
