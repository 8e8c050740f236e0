Design review
=============

The plan was reviewed before design work, and a second time later, by reviewers who had only the requirements and the plan. Each row gives the failing case they worked through, its severity, what the design does about it and the test or run that covers it. The state column gives the result of that test or run on the current design (bench runs of commit a88f8a6 and later, layout runs ``route-1`` to ``release-8``). The findings on release 1.0 give the figures of the run that closed them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - At 200 MHz and 60 kHz, a bin walk from bin 0 starts at subcarrier 1,584 (PRG 66) while the weight FIFO holds PRGs 0 to 2, so REs get weights 95 MHz away, or the descriptor stream deadlocks.
     - high
     - The precoder walks subcarriers in ascending order (bins N - K/2 up, then 0 up) and pops PRG weights in stream order; guard bins come last.
     - bench run ``workload`` (every PRG has its own weights, every sample compared)
     - passed
   * - R2
     - Ports interleaved by pass finish 1,024 cycles apart; separate output paths would keep a 224-sample offset between the antenna ports.
     - high
     - One CP inserter starts both ports together, one FIFO carries both, one sample output drives both.
     - every bench run checks ``tx0_valid`` = ``tx1_valid`` each cycle and compares both ports sample by sample
     - passed
   * - R3
     - With whole words in natural order, a word of a stride-8-or-more pass holds inputs of eight butterflies and cannot be written back within nine cycles of its read.
     - high
     - A layout in which every written word carries two whole butterflies of the next pass, and a block schedule with a three-stage butterfly, three operand words and twelve held results. The model's checker proves it within nine cycles at every size, and the engine, the precoder's pair fill and the CP inserter's map follow it.
     - assertions in ``ifft_engine`` that follow each read to its last write, in every bench run; the model's schedule checker and its tests (``python3 -m pytest model``)
     - passed (nine cycles in all twelve bench runs of commit c74b8cc; the engine asserts the largest latency of each transform to be exactly nine)
   * - R4
     - A ring reset after an odd number of toggle applies loads defaults into the running core and sample domains.
     - high
     - An apply is a level request acknowledged by the core; copies load only on its synchronized rising edge, so a ring reset loads nothing.
     - bench run ``ring_reset`` (after one and after two applies)
     - passed
   * - R5
     - ``scan_en`` rising while ``test_clk`` is high switches the mux from a low gate output to a high ``test_clk`` and puts an extra edge on both trees.
     - high
     - The select is retimed by a latch open while ``test_clk`` is low and changes only with the gate closed.
     - OCC simulation on the RTL and on the routed netlist's OCC cells with SS delays, ``scan_en`` edges swept across the ``test_clk`` period and every 1 ps within 0.5 ns of its edges; ``make scan-en-timing`` times ``scan_en`` into the select latches and the scan flops, and each latch through its AND to its mux select
     - passed; with delays a ``scan_en`` fall shortly before a ``test_clk`` rise cuts a pulse short (40 to 150 ps before it on route-11, 227 to 239 ps once the latch inputs were delayed, 247 to 258 ps in ``release-5``, where each latch has its own delay chain), so ``scan_en`` has a 0.3 ns setup window before each rise, which the sweep leaves out and the timed check at the mux select holds within ``scan_en``'s budget (``rebuild-5``)
   * - R6
     - ``tready`` stays high for the rest of the cycle after an asynchronous reset asserts, so the mapper retires a beat that the reset drops.
     - high
     - Superseded by S2: assertion is synchronized, ``tready`` and ``valid`` are cleared one cycle before the logic behind them enters reset.
     - bench runs ``core_reset`` and ``sample_reset``
     - passed
   * - R7
     - Insertion counted from the OCC output leaves 370 to 470 ps with the gate and mux; an upright north band puts clock pins at the die edge.
     - high
     - Insertion is measured from the ICG's clock pin; the north band is flipped; the OCC sits at the sink centroid with LVT or SLVT roots; the core clock enters on the south edge.
     - ``make clock-report`` on the routed tree at SS
     - passed (248.9 ps from the core ICG, 29.8 ps skew, ``release-5``)
   * - R8
     - A scaling, size or rate change applied while three symbols are in flight corrupts them.
     - medium
     - Carrier settings change only while stopped; an apply while running is refused and flagged; per-symbol settings travel with the sides.
     - bench runs ``ring`` (refused apply) and ``scs15``, ``scs30``, ``scs120`` (stop, apply, run)
     - passed
   * - R9
     - 512 points at 15 kHz is 7.68 Msps and needs R = 64.
     - medium
     - R is a power of two from 2 to 64.
     - bench run ``scs15``
     - passed
   * - R10
     - CSI-RS and SSB REs precoded with PDSCH weights corrupt the CSI report and the beam.
     - medium
     - The precoder chooses per RE among the PRG's weights, the identity and the SSB weights, from the RE's position and the symbol's descriptor.
     - bench run ``mixed``
     - passed
   * - R11
     - A grid sized at TT drops 3.7% at SS.
     - medium
     - Power and IR drop are computed at SS with 4 mW per SRAM, from the block's own supply pins.
     - sign-off IR check at SS
     - passed (1.02% VDD, 1.18% VSS, ``release-5``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - At power-up with ``test_mode`` 0 and ``test_clk`` idle high, the select latch keeps a random value and may hold the functional trees on the idle test pin.
     - high
     - ``test_mode`` = 0 forces the mux to the PLL input and opens the gate, overriding the latch.
     - OCC simulation, power-up with ``test_clk`` high
     - passed
   * - S2
     - An asynchronously asserted reset ANDed into ``tready`` or ``valid`` can fall inside the neighbour's setup window.
     - high
     - Reset assertion is synchronized; the port flip-flops clear one cycle before the logic resets.
     - bench runs ``core_reset`` and ``sample_reset`` (edges counted from the reset fall)
     - passed
   * - S3
     - After a core reset the RE and descriptor streams can restart in different slots, so data is mapped into the wrong symbol.
     - high
     - RE packets start with a header holding the slot tag and symbol; after a reset both streams are discarded to their first ``tlast`` and realigned by tag.
     - bench run ``core_reset``
     - passed
   * - S4
     - A sample reset alone needs an apply that the running core refuses, so output never returns.
     - high
     - The sample domain reloads its copy from the core's by handshake, with no apply.
     - bench runs ``sample_reset`` and ``test_modes`` (an apply that meets a sample reset in one capture, whose release is played in captures before the core can send the applied ``RATE``)
     - passed
   * - S5
     - The two capture pulses can come before the mux has switched, when ``scan_en`` falls early in the ``test_clk`` high phase.
     - high
     - The pulse counter starts from the retimed select, synchronized into the PLL domain.
     - OCC simulation, ``scan_en`` fall swept over the whole ``test_clk`` period
     - passed
   * - S6
     - Two identical copies on one ring cannot be addressed separately.
     - high
     - Frames carry a hop count that each node decrements; a node serves a frame at hop 0 and marks it done.
     - bench run ``ring`` (hop 1 passes with the count decremented) and ``make ring-two-copies`` (two copies chained)
     - passed

Findings on release 1.0
-----------------------

Reading the release-2 records turned up five weaknesses in what had landed. They were fixed before the release run that ships.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - L1
     - The ``[[retimed]]`` entry names the butterfly and the precoder whole, although only their two-dimensional register arrays are named apart by the RTL reader and by synthesis, so the entry claims more than it needs.
     - medium
     - The entry lists the 18 arrays that do not pair by name, and its reason says what they are and which proof covers them.
     - sign-off ``--only rtl`` (``rtl-1``) and the release run's ``rtl`` check
     - passed (``rtl-1``, and ``release-3``: 13,903 of 15,088 registers proved, 1,186 points on random runs)
   * - L2
     - The planned size of about 50,000 cells is missed by 60%, with no corrected plan by unit.
     - medium
     - The specification's section on the planned size gives each unit beside its first estimate, with the reason for each excess, from ``make synth-units``.
     - ``make synth-units``, sign-off size check
     - passed: 79,370 cells against about 80,000
   * - L3
     - Every mode holds ``scan_en`` constant, so no timing check covers it into the select latches or the scan flops.
     - high
     - ``make scan-en-timing`` times ``scan_en`` with its shift budget into both latches and every SE pin at SS and FF; the clock-tree script delays ``scan_en`` ahead of the latches so that a change at the ``test_clk`` rise at the pins cannot reach a closing latch.
     - ``make scan-en-timing``, OCC simulation with SS delays
     - passed (``release-3``: latch hold +229.3 ps, SE hold +99.6 ps at FF); since commit 4263888 the check also times each latch through its AND to its mux select pins, which passed on ``rebuild-5``, release 1.1's layout rebuilt (worst setup +4,418.1 ps at SS, worst hold +40.7 ps at FF)
   * - L4
     - The run record gives no worst paths, so what limits timing is not on record.
     - low
     - ``make worst-paths`` writes each mode's worst setup path at SS and hold path at FF from a sign-off run, with a breakdown of the worst of each.
     - ``make worst-paths`` on the release run
     - passed (``release-1.0.rst``)
   * - L5
     - Repair put the three clock muxes behind one shared ``test_clk`` buffer, so the trees met 110 ps apart in shift and the ECO stage spent 1,290 hold buffers.
     - medium
     - The clock-tree script builds a driver for each mux, balances the trees in shift and keeps the nets from repair.
     - ``make clock-report``, ECO hold-buffer count (``test-clock.rst``)
     - passed (``release-3``): the trees' means within 18.2 ps in shift, 478 + 8 hold buffers

Review of the nine-cycle schedule
---------------------------------

The new buffer layout and block schedule changed the architecture, so the plan was reviewed again by a reviewer who had only the requirements and the specification. The reviewer simulated the stated offsets for both ports, two symbols and every pass at all four sizes, and found no fault in the schedule itself. The faults below lie in the text around it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - T1
     - The section on the sample buffers still put word ``i / 8`` in bank ``parity(w)``, while the fill puts bin 8 of 4,096 in bank 0 at address 4, so the RTL cannot follow both.
     - medium
     - The section now states that lanes, bank and address change from pass to pass, generated from the model into one package.
     - model test of the package; every bench run
     - passed
   * - T2
     - No side state belonged to the precoder during its read-modify-write fill. If the side counted as filled when the walk ended, the engine's read at offset -1 could meet the precoder's last write in bank 1.
     - medium
     - The precoder owns an empty side, and the side becomes filled only after the last pair has been written back.
     - precoder assertions on every write-back; every bench run
     - passed
   * - T3
     - The specification does not say what a reset of one domain does to the side states, the engine or the FIFO.
     - medium
     - The interface note's section on resets states each reset alone: a core reset empties the grid and sample buffers and flushes the FIFO from both sides.
     - bench runs ``core_reset`` and ``sample_reset``
     - passed
   * - T4
     - Counted from the first read of a bank address to its rewrite, bank 1 keeps an address for up to 13 cycles.
     - low
     - The specification defines the latency as the requirements do, from a read to the last write that takes a result fed by it, and states the 13-cycle address use and why the passes still overlap safely.
     - engine assertions in every bench run
     - passed
   * - T5
     - The engine's operand registers must take words from both ports and both banks, which a side multiplexer alone cannot give.
     - low
     - A sample-buffer read passes the side multiplexer and one AND-OR level with registered selects, as the specification now states.
     - sign-off slack on the routed layout (``nine-1``, ``release-5``)
     - passed (+36.1 ps setup at SS in ``release-5``, on the butterfly)

Findings on release 1.1
-----------------------

Reading release 1.1's RTL against the interface note, the specification and the integration notes turned up the four faults below. Release 1.1 is frozen, so release 1.2 fixes them by a functional ECO on its routed database (``eco/release-1.2.patch``, ``runs/release-1.2.rst``). Each test fails on release 1.1's RTL, as ``make fault-tests`` shows, and passes on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - E1
     - Default settings, then one PRG weight beat with w00 = w01 = ``0x7fff_7fff`` and phase ``0x7fff_0000`` and one PDSCH RE whose layer codes are both ``0x7f80``: y0 I is about 65,276 before the clip and leaves as ``0x7fff``, but ``SATURATED`` stays 0, because only the IFFT flags a clip.
     - medium
     - The phase fold and each port combiner register a saturation flag with their result, qualified by its valid, and the precoder ORs them into the event beside the IFFT's.
     - bench run ``mixed``: cases ``sat_precoder``, ``sat_precoder_port1``, ``sat_phase`` and ``sat_ifft`` each clip in one stage, check the sticky bit and its ``clear``, and compare every sample
     - passed (``release-7`` and ``release-8`` sign-off bench and gate simulation); fails on release 1.1
   * - E2
     - A descriptor packet with fewer than P weight beats, or a carrier with P = 0, as the last symbol before ``run`` falls: the precoder waits for the next packet's phase beat, so the symbol never plays, ``core_idle`` stays 0 and every apply is refused until a core reset.
     - high
     - ``tlast`` enters the weight FIFO. Once a packet's ``tlast`` beat has been taken, every PRG still due gets zero weights at once and ``STREAM_ERROR`` is set; a legal P = 0 carrier sets no error. A long packet sets no bit and its surplus beats are dropped, as the interface note now says.
     - bench run ``backpressure``: cases ``short_desc``, ``no_prg`` and ``long_desc`` played to their end after ``run`` falls, ``core_idle`` rising and the next apply accepted, every sample compared
     - passed (``release-7`` and ``release-8`` sign-off bench and gate simulation); fails on release 1.1
   * - E3
     - A core reset while samples play, with the FIFO empty and both pointers at 5: the write side zeroes its Gray pointer on the edge at which its flush request rises, and if the read side's synchronizers resolve the request late and a pointer bit early, ``rvalid`` rises for a cycle and ``memory[5]`` leaves again with ``tx_valid``.
     - medium
     - Each side clears its pointer only while the other side masks it, once the acknowledge of its own request has come back or while it serves the other side's request, and drops its request a cycle after the pointer is 0. The specification's section on the FIFO crossing gives the proof cycle by cycle.
     - ``make fifo-flush``: the FIFO alone with a synchronizer model that holds chosen bits back by a cycle, resets of either side at every pointer value
     - passed (``release-7`` and ``release-8``, ``make fifo-flush``); fails on release 1.1
   * - E4
     - The integration notes let one ``test_clk`` period serve every capture, but the sample OCC needs 6.5 PLL cycles, 13.2 ns, after the select falls, so with one period the mux can return to ``test_clk`` during the second pulse and cut it short.
     - medium
     - The specification derives the shortest low time of ``scan_en``, 5 ns plus 6.5 PLL cycles: one ``test_clk`` cycle for the core OCC and two for the sample OCC at the tester's timing. The interface note and the integration notes state it once. No RTL change.
     - ``make occ-sim`` and ``occ-sim-netlist`` capture at exactly the shortest time and pass; ``make occ-sim-cases`` runs them one ``test_clk`` period shorter and must fail
     - passed (``release-7`` and ``release-8``, ``make occ-sim occ-sim-netlist``, ``occ-sim-cases``)
