Design review
=============

The plan was reviewed before design work, and a second time later, by reviewers who had only the requirements and the plan. Each row gives the failing case they worked through, its severity, what the design does about it and the test or run that covers it. The state column gives the result of that test or run on the current design (bench runs of commit a88f8a6 and later, layout runs ``route-1`` to ``release-11``). The findings on release 1.0 give the figures of the run that closed them.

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

Reading release 1.1's RTL against the interface note, the specification and the integration notes turned up the four faults below. Release 1.2 fixed them by a functional ECO on release 1.1's routed database (``runs/release-1.2.rst``), and release 2.0 has the fixes in its RTL. From release 2.0 on, the tests of E1 to E3 are sign-off faults: a reverse patch each in ``tests/faults/`` puts the fault back into a copy, and sign-off's ``faults`` check requires the bench (E1, E2) or ``make fifo-flush`` (E3) to fail there.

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
     - bench run ``mixed``: cases ``sat_precoder``, ``sat_precoder_port1``, ``sat_phase`` and ``sat_ifft`` each clip in one stage, check the sticky bit and its ``clear``, and compare every sample; sign-off fault ``e1_saturation``
     - passed (``release-7`` and ``release-8`` sign-off bench and gate simulation); fails on release 1.1
   * - E2
     - A descriptor packet with fewer than P weight beats, or a carrier with P = 0, as the last symbol before ``run`` falls: the precoder waits for the next packet's phase beat, so the symbol never plays, ``core_idle`` stays 0 and every apply is refused until a core reset.
     - high
     - ``tlast`` enters the weight FIFO. Once a packet's ``tlast`` beat has been taken, every PRG still due gets zero weights at once and ``STREAM_ERROR`` is set; a legal P = 0 carrier sets no error. A long packet sets no bit and its surplus beats are dropped, as the interface note now says.
     - bench run ``backpressure``: cases ``short_desc``, ``no_prg`` and ``long_desc`` played to their end after ``run`` falls, ``core_idle`` rising and the next apply accepted, every sample compared; sign-off fault ``e2_descriptor_length``
     - passed (``release-7`` and ``release-8`` sign-off bench and gate simulation); fails on release 1.1
   * - E3
     - A core reset while samples play, with the FIFO empty and both pointers at 5: the write side zeroes its Gray pointer on the edge at which its flush request rises, and if the read side's synchronizers resolve the request late and a pointer bit early, ``rvalid`` rises for a cycle and ``memory[5]`` leaves again with ``tx_valid``.
     - medium
     - Each side clears its pointer only while the other side masks it, once the acknowledge of its own request has come back or while it serves the other side's request, and drops its request a cycle after the pointer is 0. The specification's section on the FIFO crossing gives the proof cycle by cycle.
     - ``make fifo-flush``: the FIFO alone with a synchronizer model that holds chosen bits back by a cycle, resets of either side at every pointer value; sign-off fault ``e3_fifo_flush``
     - passed (``release-7`` and ``release-8``, ``make fifo-flush``); fails on release 1.1
   * - E4
     - The integration notes let one ``test_clk`` period serve every capture, but the sample OCC needs 6.5 PLL cycles, 13.2 ns, after the select falls, so with one period the mux can return to ``test_clk`` during the second pulse and cut it short.
     - medium
     - The specification derives the shortest low time of ``scan_en``, 5 ns plus 6.5 PLL cycles: one ``test_clk`` cycle for the core OCC and two for the sample OCC at the tester's timing. The interface note and the integration notes state it once. No RTL change.
     - ``make occ-sim`` and ``occ-sim-netlist`` capture at exactly the shortest time and pass; ``make occ-sim-cases`` runs them one ``test_clk`` period shorter and must fail
     - passed (``release-7`` and ``release-8``, ``make occ-sim occ-sim-netlist``, ``occ-sim-cases``)

Findings on release 1.2
-----------------------

Release 1.2's records show five weaknesses that a routed-database ECO could not remove. Release 2.0 is a new base layout that removes them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - F1
     - The net from ``core_clk``'s port to its OCC is driven by a repair buffer from placement (``wire15601``, a BUFx6f with 26 fF and 77 ps of slew), which the clock-tree script never planned: 102.2 ps of slew at the gate's clock pin at SS, 117 ps from the port to the gate's output.
     - medium
     - The clock-tree script builds each clock port's net to its first gates as a chain of root buffers, dont_touch from then on, and placement keeps repair off the port nets (specification, section Clocks).
     - ``make clock-report``: slew at each OCC's clock inputs at most 50 ps at SS, every root pin within sign-off's clock-pin limit, no foreign buffer on a root net; bad input ``clock_report_bad_root.v``
     - passed (``release-12``: OCC clock inputs 16.1 to 16.5 ps at SS, worst root pin 38.0 ps against 60 ps, port to core gate output 141.6 ps at SS and 91.6 ps at FF)
   * - F2
     - Release 1.2 has no spare cells, so the smallest fix after it needs new base layers, and no register tells software a metal revision from its base.
     - high
     - Spare groups within 30 um of every function cell, and a ``REVISION`` register whose bits are tie pairs that a metal change can swap.
     - ``make spare-cells``; bench run ``ring`` reads ``REVISION``; the trial metal-only change to 0x0201 (``runs/release-2.0.rst``)
     - passed (``release-12``: 72 groups, farthest cell 24.3 um; bench ``ring`` reads 0x0200; trial metal-only change ``metal-trial-12`` passed)
   * - F3
     - The 13 registers that release 1.2's ECO added are on no scan chain, so scan reaches neither them nor the logic that only they observe.
     - medium
     - The registers are in the RTL, so every flip-flop of the function is swapped and stitched; only the OCCs' counters and synchronizers stay off.
     - ``make check-floorplan`` (every scan flop on a chain), ``make scan-shift``
     - passed (``release-12``: 12,380 of 12,380 scan flops on chains, ``make scan-shift`` passed; CI's floorplan check)
   * - F4
     - The RTL comparison lists 15 two-dimensional register arrays as ``[[retimed]]``, because the RTL reader and synthesis name their bits apart.
     - low
     - The arrays are one-dimensional, the ``[[retimed]]`` entry is gone, and the points that still rest on random cycles are listed with their cause.
     - sign-off ``rtl`` with no ``[[retimed]]`` entry (``runs/release-2.0.rst``)
     - passed (``release-12`` sign-off ``rtl``, no ``[[retimed]]`` entry; 1,166 of 40,463 compare points on random cycles; the causes of the 1,161 on the synthesized netlist are listed in ``runs/rtl-comparison.rst``)
   * - F5
     - Ten core chains of up to 1,194 flip-flops against about 1,000 planned, because twelve scan ports carry about 12,400 flops and two chains held only the sample and ring flops.
     - low
     - Twelve chains balanced to within one flop, at most 1,040 each, passing from the sample or ring tree into the core tree in shift.
     - ``make check-floorplan`` at 1,040, ``make scan-shift``, shift-mode hold at SS and FF across each tree change
     - passed (``release-12``: 1,031 or 1,032 flops a chain; shift hold across the two tree changes +39.8 and +57.2 ps at FF on ``release-9``'s layout, and sign-off's shift hold +19.0 ps at FF on ``release-12``)

Review of the release 2.0 plan
------------------------------

The plan's release 2.0 section was reviewed against the requirements and the implemented design before the work began. Each finding has its check.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - B1
     - ``core_clk`` enters about 150 um south of its OCC. On release 1.2's route the slew rose from 73.0 ps at the BUFx6f to 102.2 ps at the gate's clock pin at SS, so no single driver at the pin reaches 50 ps at the OCC.
     - high
     - A buffer at the pin, one beside the OCC and more between them, none driving more than 60 um.
     - ``make clock-report``, which prints each OCC input's slew and fails over 50 ps
     - passed (``release-12``, ``make clock-report`` at SS and FF)
   * - B2
     - Release 1.2's ECO stood at -31.88 ps after its first route and closed only with 61 added buffers. A metal-only change adds, moves and sizes nothing, and a spare may be 30 um away.
     - high
     - Release 2.0 keeps at least release 1.2's slack, and a trial metal-only change on a copy of its routed database is signed off for ``frozen`` with ``base_layers``, equivalence, DRC, LVS and slack.
     - sign-off slack of release 2.0 against release 1.2's; the trial's run record
     - passed (``release-12``: setup +53.3 ps at SS, hold +17.8 ps at FF, against +36.1 ps and +11.8 ps; trial ``metal-trial-12`` passed nine sign-off checks)
   * - B3
     - Flat synthesis can fold a tie's constant into the ring's read logic and leave the tie driving nothing. That netlist equals the RTL, and a later reconnection in metal would change nothing.
     - high
     - The synthesis script holds both ties and the output net of each revision bit and stops when it finds them short.
     - the trial's equivalence check against the RTL that reads 0x0201, which fails on a folded bit; an equivalence run with one bit's ties swapped in a copy of the netlist failed as it must
     - passed (trial ``equiv`` and ``rtl`` against the RTL that reads 0x0201; ``make spare-cells`` tie-load rule on ``release-12``)
   * - B4
     - CI applied ``eco/release-1.2.patch`` and ran ``make fault-tests``, which needs the E1 to E3 checks to fail on ``rtl/``. With the patch in the RTL both fail.
     - high
     - E1 to E3 are sign-off ``[[fault]]`` entries, a reverse patch each, and the release 1.2 steps leave CI.
     - sign-off ``faults`` in ``make signoff``
     - passed (``release-12`` sign-off ``faults``: 3 of 3 caught)
   * - B5
     - The plan's test section kept chains within a domain, and ten same-domain core chains of at most 1,040 cannot hold about 11,960 core flops. The CI check still accepted 1,500.
     - medium
     - The specification's test section takes the release 2.0 rule, and the floorplan and scan check follows it.
     - ``make check-floorplan`` at the new figure, in CI
     - passed (CI dry run of commit 73b750d, and ``release-12``)

Review of the release 2.0 specification
---------------------------------------

The changed sections of the specification (clock root nets, the revision register, spare cells and revision tie pairs, chains across clock trees, metal-only changes, the RTL freeze) were reviewed by reading, by a reviewer who had only the requirements and those sections and worked concrete cases through them. The shift-timing table was still empty then.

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
     - The trial moves bit 0 to its other tie and drives bit 1, which stays 0, through a spare inverter. An open inverter output or a folded bit 1 also reads 0, and the equivalence check sees a change only in bit 0, so nothing in the flow would find a folded bit among bits 1 to 15.
     - high
     - ``make spare-cells`` fails unless exactly one tie of each pair drives a load, which a folded bit cannot meet. The trial keeps 0x0201, which the plan names, and the text says what it proves: bit 1 reads 0 only if the inverter's input is on the right tie, and an open output leaves a net undriven, which sign-off's routing and structure checks find.
     - ``make spare-cells`` (bad input with both ties of a bit unloaded); the trial's run record
     - passed (``make spare-cells``: 16 pairs with one tie loaded on ``release-12``, bad input fails; trial's routing and structure passed)
   * - S2
     - "Its netlist is the synthesis of that copy" would give a netlist with new cells and names and without the spare, which cannot match the changed layout.
     - high
     - The netlist is written from the changed database; the synthesis of the patched copy is only the reference of the equivalence check. The patch changes ``REVISION_VALUE`` in the copy, never in ``rtl/``.
     - text (specification, section Metal-only changes)
     - done
   * - S3
     - A spare ``DFFHQNx3`` that joins the core clock 25 um away is a plain flop behind a functional tree, which the floorplan check fails, and it can join no chain, so test patterns cannot cover the new logic. The procedure said nothing of reset, which no ASAP7 scan flop has.
     - high
     - The spare flops are ``SDFHx3`` with every input on the group's tie net, left out of the chain counts by name. The procedure splices a spare into the nearest chain in metal (at most 1,033 flops), takes ``SE`` from the nearest ``scan_en`` net, and brings reset in through the group's AND2.
     - ``make spare-cells``, ``make check-floorplan``, ``make scan-shift`` on the release layout
     - passed (``release-12``: 144 spare ``SDFHx3``, ``make scan-shift`` passed through 12,380 chain flops; and CI's floorplan check in the dry run of commit 73b750d, whose placement ran at four threads)
   * - S4
     - On a metal revision ``make spare-cells`` still counts a used spare, and cells that repair and the hold-fix stage add after the spares are placed could lie beyond 30 um with no step to add a group. "A group is added at every cell" read as one group per cell.
     - medium
     - The check counts by name and judges the base layout; a metal-only change lists the spares it used. Groups are planned 4 um inside the rule and the routed DEF is checked. The text says groups are added one at a time until no cell is left beyond 26 um.
     - ``make spare-cells`` on the routed DEF after the hold-fix stage
     - passed (``release-12``: farthest cell 24.3 um after the hold-fix stage)
   * - S5
     - The argument that the capturing core flop is clocked no later than the launching flop rests on mean tree arrivals. With 5% OCV on about 300 ps of unshared tree, a core flop at the mean is captured about 16 ps after launch at SS.
     - medium
     - The argument is replaced by the timing: at both tree changes the capture clock comes 20 to 34 ps after launch in the hold analysis, and the clock-to-QN and the wire to SI cover it. A layout that missed hold there would take a ``DLLx1`` lockup latch.
     - shift-mode hold and setup at SS and FF across both tree changes (specification, section Test); sign-off shift-mode slack
     - passed (``release-9``, whose layout ``release-11`` repeats: capture 36.4 to 39.2 ps after launch, hold +39.8 ps or more at FF)
   * - S6
     - The floorplan check lists the trees that a chain passes without limiting them, so a stitch with a tree change in the wrong direction would pass it.
     - medium
     - Sign-off times every path into an ``SI`` pin in shift at SS, TT and FF, so such a change is timed there; the text says so. The check is not extended.
     - sign-off shift-mode hold
     - passed (``release-12`` sign-off shift-mode hold, +19.0 ps at FF)
   * - S7
     - "The base layout keeps at least the slack of the layout before it, because a spare can stand 30 um away" derives nothing, and a new layout inherits no slack.
     - medium
     - The text states release 1.2's slack as a target, not a derivation, and gives what a spare 30 um away can cost. The flow repairs setup toward a 45 ps reserve and hold toward 18 to 20 ps.
     - sign-off slack of release 2.0 against release 1.2's (``runs/release-2.0.rst``)
     - passed (``release-12``: +53.3 ps setup, +17.8 ps hold)
   * - S8
     - The metal stage reads the database after the hold-fix stage and then "the final files follow", and clears dont_touch without setting it again. A later fill, diode or repair step would break ``base_layers``.
     - medium
     - The stage runs no repair, placement or diode insertion, the final steps add no cell, and dont_touch is set again on everything cleared.
     - sign-off ``frozen`` (``base_layers``) on the trial
     - passed (trial ``frozen``: ``base_layers`` 0 changes)
   * - S9
     - ``RATE`` 0 is applied as written and lets ``txN_valid`` rise in consecutive cycles, against the requirements' "at most every other cycle".
     - medium
     - ``RATE`` 0 paces as 1 (R = 2), as the interface note's ``FFT`` row states.
     - bench run with ``RATE`` 0 (no valid in consecutive cycles, output at R = 2)
     - passed (``release-13``)
   * - S10
     - The chain table counts 12,380 scan flops, which seemed to leave out the 13 registers of the E1 to E3 fixes.
     - low
     - Release 2.0's netlist has 12,380 scan flops with those 13 among them (release 1.2 had 12,367 on chains). The text says which netlist the figures come from.
     - ``make check-floorplan`` on the release layout
     - passed (CI dry run of commit 73b750d, whose placement ran at four threads)
   * - S11
     - The spare section measured 52% over the outline and the freeze section over the core, and 167 um2 of spares cannot explain a rise from 52% to 53%.
     - low
     - One basis, cells and SRAMs over the core area, and the text names what raises the figure after the floorplan.
     - text; floorplan report
     - done

Findings on release 2.0
-----------------------

Release 2.0 held three faults of function and one of floorplan. Release 3.0 is a new base layout that mends all four, because the keep-out's size changes the base layers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - H1
     - 512 points, four symbols back to back, ``run`` cleared right after the fourth descriptor's ``tlast``: the fourth symbol waits in the skid buffers and the descriptor demux, is neither started nor counted, ``core_idle`` rises, an apply of ``CP_LEN`` 41 is accepted, and the symbol later leaves with a prefix of 41 samples.
     - high
     - While ``run`` is 0 a stream starts a packet only as the partner that the allocator waits for, the allocator starts every symbol of which it holds both packets, and ``core_idle`` counts the skid buffers, a begun packet and the demux (interface note, Apply and run).
     - bench run ``scs15`` (the stop rule's sequence, a held fifth symbol and a late RE partner)
     - passed (``release-13``)
   * - H2
     - The CSI-RS took one QPSK value per RB, the PBCH DMRS restarted at r(0) in every SSB symbol, and PTRS RBs were counted from ``pdsch_start_rb`` with no offset, against TS 38.211 clauses 7.4.1.5.3, 7.4.3.1 and 7.4.1.2.2.
     - high
     - Two CSI-RS values per RB with the fd-CDM2 cover, one PBCH DMRS sequence over the SSB with ``pbch_last``, and ``ptrs_rb_offset``, in the interface note, the model and the allocator.
     - model tests of each rule; bench runs ``workload``, ``scs15``, ``scs30``, ``scs120``, ``mixed`` and ``test_modes`` compare the cases bit-exact
     - passed (``release-13``)
   * - H3
     - ``RATE`` 0 sent ``txN_valid`` in 1,094 pairs of consecutive sample cycles over two symbols (review S9).
     - medium
     - ``RATE`` 0 paces as 1.
     - bench run ``sample_reset`` (case ``rate_zero``)
     - passed (``release-13``)
   * - H4
     - The keep-out was a third of the core's side centred on the core, 98.7 by 98.8 um at x = 71.172 um and y = 100.71 um, short of one ninth of the outline by over a micron on the west edge, and its check took the same core-based target.
     - medium
     - The flow and its check size and centre the keep-out on the outline.
     - ``make check-floorplan`` with the bad input ``floorplan_keepout_bad.def`` (release 2.0's box)
     - passed (bad input fails, CI's floorplan check passes)

Review of the release 3.0 specification
---------------------------------------

The changed parts of the interface note (the stop rule, the reference-signal mapping with its descriptor fields, ``RATE`` 0) and the keep-out of the floorplan were reviewed by reading, by a reviewer who had only the requirements and those documents and worked concrete cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - A1
     - The note did not say which domain judges an apply against ``run`` and ``core_idle``. With ``run`` written 0 while the core still sees 1 and takes a descriptor beat, a check in the ring domain could accept an apply that changes that symbol's settings.
     - medium
     - The text says that the core judges the request at its synchronized rising edge with its own ``run`` and its own ``core_idle``, which counts a beat taken in that cycle.
     - text; bench run with the stop and apply
     - done
   * - A2
     - "Holds the other packet" read as the whole packet deadlocks a correct mapper: a descriptor packet of 132 PRG beats cannot finish before its RE packet is taken, because the weight FIFO holds four beats.
     - medium
     - The text defines the wait by the allocation descriptor (beats 0 and 1) or the RE header at the allocator, as the design does.
     - text; bench run with the stop and apply
     - done
   * - A3
     - Three sentences disagreed with the rule: the summary left out the packet discarded after a core reset and the symbols that a reset loses, "until run is set again" did not release ``core_idle``, and the ring reset row said the block stops at the next symbol boundary.
     - low
     - The summary names the exceptions, ``core_idle`` waits until the mapper completes the pair, and the ring reset row says the block stops once the taken symbols are sent.
     - text
     - done
   * - G1
     - The DMRS, PTRS and CSI-RS sequence indices count from the carrier's first subcarrier, while TS 38.211 counts from common resource block 0. A carrier that does not start at CRB 0 gets the wrong values, and no ``c_init`` can shift them.
     - medium
     - None in release 3.0, which adds no feature. A carrier start register would be needed.
     - none
     - open
   * - G2
     - PDSCH data on the odd subcarriers of a DMRS symbol (one CDM group without data) cannot be expressed, because the odd subcarriers of a DMRS symbol are always 0, and DMRS has no amplitude of its own.
     - medium
     - None in release 3.0, which adds no feature.
     - none
     - open
   * - G3
     - A PTRS symbol takes its values from the DMRS sequence of the slot's first DMRS symbol, which the note did not say, so software could load the PTRS symbol's own ``c_init``.
     - low
     - The descriptor table says that ``dmrs_cinit`` of a PTRS symbol is that of the slot's first DMRS symbol.
     - text
     - done
   * - R1
     - The output section gave R = 2^``RATE`` while the ``FFT`` row gives the clamp of 0 and 7.
     - low
     - The output section refers to the ``FFT`` row, which gives the rule once.
     - text
     - done
   * - K1
     - The floorplan text gave the keep-out as a third of "the side" and still derived a core of about 285 um, so a reader could size the box on the core as release 2.0 did.
     - low
     - The text names the outline, the snapped box and the frozen core.
     - text; the floorplan check's bad input with release 2.0's box
     - done
