Runs
====

One row per run that decided something. Setup and hold figures are for the core clock, at SS and FF, from the flow's own timer unless the row names sign-off. Each run's record is the file named in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-1
     - 8f7a6cf
     - synthesis
     - 0 (estimate)
     - -112,444 (timer)
     -
     -
     -
     - 43,251
     - ``synth-first.rst``
   * - place-1
     - 55abca3
     - placement
     - -419.0
     - -493,740
     - +7.1
     - 0
     -
     - 45,493
     - ``floorplan-first.rst``
   * - place-2
     - b40b70e
     - placement
     - +17.8
     - 0
     -
     - 0
     -
     -
     - ``place-2.rst``
   * - place-3
     - b9ee7a8
     - placement
     - -5.9
     - -5.9
     - +5.5
     - 20 tracks
     -
     -
     - ``place-2.rst``
   * - route-1
     - bd66c46
     - GDS, whole sign-off run
     - +14.7
     - 0
     - +10.2
     - 11 tracks at global route
     - 0
     - 47,221
     - ``route-1.rst``
   * - route-2
     - f36c312
     - GDS, whole sign-off run
     - +11.4
     - 0
     - +11.3
     -
     - 0
     -
     - ``route-2.rst``
   * - route-3
     - b3ad994
     - GDS, whole sign-off run
     - +15.0
     - 0
     - +12.2
     -
     - 0
     - 47,230
     - ``route-2.rst``
   * - route-4
     - 5a6348e
     - GDS and the shift-mode ECO, sign-off timing checks only
     -
     -
     -
     -
     -
     -
     - ``route-2.rst``
   * - route-5
     - d10623d
     - GDS and the shift-mode ECO; own checks
     -
     -
     - -15.6 before the ECO (shift)
     -
     - 0
     -
     - ``route-2.rst``
   * - route-7
     - 58cb53a
     - GDS and the shift-mode ECO
     - +11.6
     - 0
     - +7.0
     -
     - 0
     -
     - ``route-2.rst``
   * - route-8
     - ab920bf
     - GDS and the shift-mode ECO, whole sign-off run (DEF rebuilt without the ECO)
     - +20.3 (sign-off)
     - 0
     - -10.2 (sign-off, shift FF)
     -
     - 0
     - 47,002
     - ``route-8.rst``
   * - route-9
     - 9b5a3c8
     - GDS and the shift-mode ECO, whole sign-off run
     - +20.3 (sign-off)
     - 0
     - +10.7 (sign-off)
     -
     - 0
     - 47,020
     - ``route-8.rst``
   * - route-10
     - 72b4046
     - GDS and the shift-mode ECO, whole sign-off run, SIGNOFF PASS
     - +20.3 (sign-off)
     - 0
     - +10.7 (sign-off)
     -
     - 0
     - 47,020
     - ``route-10.rst``
   * - bench-2
     - 0638d4a
     - bench, coverage, gatesim and mutants on route-10's netlists
     -
     -
     -
     -
     -
     -
     - ``route-10.rst``
   * - route-11
     - 8d05c98
     - GDS and the shift-mode ECO, whole sign-off run with the new bench, SIGNOFF PASS
     - +20.3 (sign-off)
     - 0
     - +10.7 (sign-off)
     -
     - 0
     - 47,020
     - ``route-10.rst``
   * - sensor-1
     - 11fde29
     - GDS and the ECO with the sensor access; sign-off --only timing,layout,decks: slew on 65 outputs, capture setup from core_rst_n
     - -25.6 (sign-off, capture)
     - -632.8 (sign-off, capture)
     - +12.7
     -
     - 0
     - 47,293
     - ``sensor.rst``
   * - sensor-2
     - e2c7675
     - GDS and the ECO; sign-off --only timing,decks: slack passed, slew on 7 outputs
     - +14.0
     - 0
     - +12.7
     -
     - 0
     - 47,293
     - ``sensor.rst``
   * - sensor-3
     - fecafd7
     - GDS and the ECO; sign-off --only timing: slack and electrical passed
     - +14.0
     - 0
     - +12.7
     -
     - 0
     - 47,405
     - ``sensor.rst``
   * - release-1
     - a42063f
     - release from a clean checkout: layout, own checks passed; ``--release`` stopped after crossings failed (a scan chain ends on a synchronizer's first stage)
     - +14.0
     - 0
     - +12.7
     -
     - 0
     - 47,405
     - ``release-1.0.rst``
   * - release-2
     - 46d01d1
     - release 1.0 from a clean checkout: ``make signoff``, ``signoff run --release``, ``make handoff``
     - +27.4 (sign-off)
     - 0
     - +10.8 (sign-off)
     -
     - 0
     - 47,380
     - ``release-1.0.rst``
   * - rtl-1
     - 07251e9
     - sign-off --only rtl on release-2's layout, with the retimed entry narrowed to 18 arrays: passed
     -
     -
     -
     -
     -
     -
     - ``rtl-comparison.rst``
   * - clock-1
     - trial before 172268b
     - test_clk trunk and a driver per mux on release-2's placement, to the ECO stage; OCC simulation failed
     - +29.6
     - 0
     - +11.1
     -
     -
     -
     - ``test-clock.rst``
   * - clock-2
     - trial before 172268b
     - drivers at three quarters, sample delay after its mux; OCC simulation failed
     - +23.6
     - 0
     - +10.9
     -
     - 0
     - 47,358
     - ``test-clock.rst``
   * - clock-3
     - trial before 172268b
     - as clock-2, small trees 15 ps late
     - +23.3
     - 0
     - +10.8
     -
     - 0
     - 47,316
     - ``test-clock.rst``
   * - clock-4
     - 172268b
     - as clock-3 with delayed select-latch inputs: own checks passed, OCC simulation with the 0.3 ns window
     - +16.4
     - 0
     - +11.0
     -
     - 0
     - 47,321
     - ``test-clock.rst``
   * - clock-5
     - trial of 172268b
     - as clock-4, small trees 8 ps late: more hold buffers, not taken
     - +20.8
     - 0
     - +12.7
     -
     - 0
     - 47,305
     - ``test-clock.rst``
   * - scan-en-1
     - c92940b
     - make scan-en-timing on release-2's layout: passed at SS and FF
     -
     -
     -
     -
     -
     -
     - ``scan-en-timing.rst``
   * - pre-1
     - 29bf8a4
     - sign-off --only crossings,clocks,electrical,slack on clock-4's layout
     -
     -
     -
     -
     -
     -
     - ``test-clock.rst``
   * - release-3, first start
     - 29bf8a4
     - ``make signoff`` passed; the machine stopped during ``signoff run --release``, and the build was lost
     - +23.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     -
     - 0
     -
     - ``release-1.0.rst``
   * - release-3
     - 51320e3
     - release 1.0 from a clean checkout: ``make release`` (``make signoff``, then ``signoff run --release``), ``make handoff``, ``make worst-paths``
     - +23.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     -
     - 0
     - 47,321
     - ``release-1.0.rst``
   * - release-3 equivalence
     - 51320e3 (RTL), ac86b67 (make)
     - make equivalence-placed on release-3's placed netlist: equivalent
     -
     -
     -
     -
     -
     -
     - ``release-1.0.rst``
   * - bfly3-1
     - 41d3104
     - placement, three-stage butterfly
     - -374.1
     - -3,761.8
     - +3.7
     - 0
     -
     - 46,605
     - ``butterfly-stages.rst``
   * - bfly3-ci
     - 41d3104
     - sign-off --only lock,design,bench,coverage,mutants: passed, every mutant caught
     -
     -
     -
     -
     -
     -
     - ``butterfly-stages.rst``
   * - bfly3-2
     - ce778fa
     - placement, legalized before repair
     - +39.0
     - 0
     - +3.7
     - 0
     -
     - 46,590
     - ``butterfly-stages.rst``
   * - bfly3-route
     - ce778fa
     - bfly3-2 through the clock tree, routing and the ECO stage, without GDS; sign-off --only slack: passed
     - +42.0 (sign-off)
     - 0
     - +11.5 (sign-off)
     -
     - 0 counted
     - 46,803
     - ``butterfly-stages.rst``
   * - bfly3-rtl
     - ce778fa
     - sign-off --only rtl on bfly3-route's layout, with the renamed retimed arrays: passed
     -
     -
     -
     -
     -
     -
     - ``butterfly-stages.rst``
   * - nine-1
     - c74b8cc
     - block schedule, flow to the ECO stage; placement +35.6 / +11.6 (flow); sign-off --only slack, electrical and rtl: passed
     - +21.5 (sign-off)
     - 0
     - +11.3 (sign-off)
     -
     - 0 counted
     - 46,332
     - ``block-schedule.rst``
   * - release-4
     - 1b00254
     - make release from a clean clone, stopped in the routed OCC simulation (pulses cut short by scan_en falls 344 to 356 ps before a test_clk rise)
     -
     -
     -
     -
     -
     -
     - ``block-schedule.rst``
   * - nine-2
     - e724a79
     - nine-1 with a scan_en delay chain for each select latch, from the clock tree on; routed OCC simulation passed (window 247 to 258 ps)
     -
     -
     -
     -
     -
     -
     - ``block-schedule.rst``
   * - release-5
     - 5dffca0
     - release 1.1: make release from a clean clone (make signoff, then signoff run --release) and make handoff; SIGNOFF PASS in both runs
     - +36.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 46,351
     - ``release-1.1.rst``
   * - rebuild-5
     - e3915fd
     - release 1.1's layout rebuilt to the ECO stage (RTL, constraints and flow as 5dffca0); sign-off's slack check alone, equal to release-5's; worst-path breakdown, the SRAM-to-port check, and make scan-en-timing with the OCC select timed to the mux (after a rebuild from synthesis that gave the same layout)
     - +36.1 (sign-off)
     -
     - +11.8 (sign-off)
     -
     -
     -
     - ``release-1.1.rst``
   * - after-1.1
     - 627c22b
     - make signoff from a clean clone, with the SRAM-to-port check and the OCC select timed to the mux among the own checks; SIGNOFF PASS, figures equal to release-5's
     - +36.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     - 46,351
     - ``release-1.1.rst``
   * - eco-struct
     - 73579b5 (a FIFO-only patch)
     - functional ECO with the edits found by structure: 47,091 cells added; global route of the changed nets overflowed (GRT-0232)
     -
     -
     -
     - GRT-0232
     -
     -
     - ``release-1.2.rst``
   * - eco-func-1
     - 73579b5 (a FIFO-only patch)
     - edits by function against the synthesized netlist, routed; sign-off's frozen check passed, its equivalence check failed on one FIFO register
     - +31.4
     - 0
     - +12.0
     -
     - 0
     -
     - ``release-1.2.rst``
   * - eco-rtl-1
     - 73579b5 (the patch of the time)
     - edits by function against the layout's netlist; setup missed at the weight registers, then met with zero_pending, placement of the new cells and repair on extracted wires
     - -99.9, then +31.4
     - -6,947, then 0
     - +10.6
     -
     - 0
     -
     - ``release-1.2.rst``
   * - eco-full
     - c9ce665
     - whole sign-off of the ECO configuration: equiv and rtl failed on prgs_taken[2:8], parasitics, power and IR on the new registers' names; record had no row yet; the other 24 checks passed
     - +36.1 (sign-off)
     - 0
     - +9.9 (sign-off)
     -
     - 0
     -
     - ``release-1.2.rst``
   * - release-6
     - 1a10af6
     - first release attempt of release 1.2, clean clone: every own check passed; make signoff's sign-off run failed clocks only (clock-pin slew 62.9 ps at TT on a new register's leaf)
     - +36.1 (sign-off)
     - 0
     - +10.3 (sign-off)
     -
     - 0
     - 46,365
     - ``release-1.2.rst``
   * - release-7
     - 8ebac62
     - release 1.2, clean clone: every own check passed, make signoff SIGNOFF PASS (29 passed), signoff run --release SIGNOFF PASS (30 passed); hand-off cut off by a machine stop
     - +36.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     -
     - ``release-1.2.rst``
   * - release-8
     - 8ebac62
     - release 1.2 repeated in a new clean clone after the machine stop: same edits, figures and verdicts as release-7; make handoff and make worst-paths passed
     - +36.1 (sign-off)
     - 0
     - +11.8 (sign-off)
     -
     - 0
     -
     - ``release-1.2.rst``
   * - flow-1
     - e65c3d7 (before the pin and margin changes)
     - release 2.0's RTL, chains, spares and root chains to the hold-fix stage in the working tree; sign-off slack, electrical and clocks only
     - +26.9 (sign-off)
     - 0
     - +9.2 (sign-off, capture, ``ring_in_data[14]``)
     -
     -
     -
     - ``release-2.0.rst``
   * - flow-2
     - e65c3d7 with larger repair margins
     - as flow-1 with setup margins of 45 ps and hold margins of 18 to 20 ps; 2,044 + 312 shift hold buffers; pin check failed on 300 moved pins; the metal-only trial rehearsed on it
     - +64.8 (sign-off)
     - 0
     - +21.3 (sign-off)
     -
     - 0
     -
     - ``release-2.0.rst``
   * - release-9
     - f6ccb2a
     - release 2.0 attempt, clean clone: layout and own checks; make scan-en-timing failed at FF (core select at its mux, hold -0.6 ps), so make release stopped
     - +44.7 (flow)
     - 0
     - +21.9 (flow)
     -
     - 0
     -
     - ``release-2.0.rst``
   * - release-10
     - 8fcdc94
     - select latches fed later on the root chain and a hold-fix margin of 14 ps: the OCC simulation with SS delays found runts for scan_en falls 0.30 to 0.37 ns before a test_clk rise, so make signoff stopped
     -
     -
     -
     -
     -
     -
     - ``release-2.0.rst``
   * - select-delay
     - 8fcdc94 with two buffers after each select latch (not committed)
     - the select hold at the core mux +24.5 ps at FF, but a select-latch setup violation (15 ps against 17) in the OCC simulation with SS delays
     - +64.2 (flow)
     -
     - +19.5 (flow)
     -
     -
     -
     - ``release-2.0.rst``
   * - release-11
     - ce98529
     - release 2.0 candidate, clean clone: the layout of release-9 again; own checks with make -k (all but the select hold passed); the sign-off run by hand with --record: SIGNOFF PASS, 28 passed
     - +43.9 (sign-off)
     - 0
     - +17.9 (sign-off)
     -
     - 0
     - 46,794
     - ``release-2.0.rst``
   * - metal-trial
     - ce98529
     - REVISION to 0x0201 in metal on release-11's routed database (make metal-trial): bit 0 to its other tie, bit 1 through spare inverter spare_50_inv; 4 nets rerouted; frozen, equiv, rtl, structure, routing, DRC, LVS, parasitics and slack passed
     - +43.9 (sign-off)
     - 0
     - +17.9 (sign-off)
     -
     - 0
     -
     - ``release-2.0.rst``
   * - select-after-gate
     - 412c19c
     - two buffers after each select's AND gate, routed from release-11's placed database: make scan-en-timing passed at SS and FF (core select hold +39.8 ps at FF) and the OCC simulation with SS delays passed; no other check run
     - +43.8 (flow)
     - 0
     - +19.5 (flow)
     -
     - 0
     -
     - ``release-2.0.rst``
   * - release-12
     - 73b750d
     - release 2.0, clean clone, make release THREADS=6: every own check passed, make signoff's sign-off run SIGNOFF PASS (28 passed) and the --release run SIGNOFF PASS (29 passed); make handoff passed
     - +53.3 (sign-off)
     - 0
     - +17.8 (sign-off)
     -
     - 0
     - 46,817
     - ``release-2.0.rst``
   * - metal-trial-12
     - 73b750d
     - REVISION to 0x0201 in metal on release-12's routed database (make metal-trial): 4 nets rerouted, 0 cells added, moved or resized; frozen, equiv, rtl, structure, routing, DRC, LVS, parasitics and slack passed
     - +53.3 (sign-off)
     - 0
     - +17.8 (sign-off)
     -
     - 0
     -
     - ``release-2.0.rst``
   * - keepout-1
     - b18c173
     - route, with the keep-out sized on the outline (x = 70.038 to 170.154 um, y = 99.90 to 200.34 um) and the RATE and REVISION changes in the working tree; floorplan check passed
     - +10.9 (route)
     -
     - +6.5 (route)
     - 0
     - 0
     - 46,627
     - ``release-3.0.rst``
   * - rtl3-1
     - a7ecaa8
     - hold-fix stage with the release 3.0 RTL; sign-off slack and electrical passed; every own check passed but the OCC simulation with SS delays (test_clk edge spread 24 ps at the sample OCC, a repair buffer on the scan_en net)
     - +62.4 (sign-off)
     - 0
     - +21.8 (sign-off)
     -
     - 0
     - 46,838
     - ``release-3.0.rst``
   * - rtl3-2
     - b1ab221
     - hold-fix stage with the scan_en net kept from repair; OCC simulation with SS delays passed; sign-off slack and electrical passed
     - +61.1 (sign-off)
     - 0
     - +21.7 (sign-off)
     -
     - 0
     - 46,821
     - ``release-3.0.rst``
   * - release-13
     - 964407a
     - release 3.0, clean clone, make release THREADS=6: every own check passed, make signoff's sign-off run SIGNOFF PASS (28 passed) and the --release run SIGNOFF PASS (29 passed); make handoff passed
     - +61.1 (sign-off)
     - 0
     - +21.7 (sign-off)
     -
     - 0
     - 46,821
     - ``release-3.0.rst``
   * - release-14
     - 9c1ae2f
     - release 3.0's layout after the assertion mend (netlist, DEF and SPEF identical to 964407a's); clean clones, make signoff's own checks passed and its sign-off run was stopped unfinished; signoff run --release SIGNOFF PASS (29 passed); make handoff passed
     - +61.1 (sign-off)
     - 0
     - +21.7 (sign-off)
     -
     - 0
     - 46,821
     - ``reset-checks.rst``
