# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 1.2 (run `release-8`, after the functional ECO): the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, and the keep-out for the thermal sensor left of centre, with the M7 corridor by which the chip reaches the sensor running from it to the north edge.

**Release 1.2 is commit 8ebac62 (runs `release-7` and `release-8`).** It is release 1.1, commit 5dffca0, with a functional ECO on its routed database for four faults found by reading its RTL against the interface note (review table, findings on release 1.1): a clip in the precoder now sets `SATURATED` (E1), a short descriptor packet or a carrier without PRGs no longer holds its symbol until the next packet (E2), the sample FIFO no longer sends a stale sample after a reset (E3), and the shortest `scan_en` low time in capture is derived and stated (E4, no RTL change). From a clean checkout with an empty build folder, `make release` built release 1.1's layout, applied the ECO, ran the own checks and `make signoff`'s sign-off run, and then `signoff run --release`, one after the other, on the ECO's configuration; `make handoff` ran on the same build after them. `release-7` was cut off by a machine stop during its hand-off; `release-8` repeated it at the same commit in a new clean clone and gave the same verdicts and the same sign-off figures:

- `make signoff`: every own check passed, and the sign-off run gave **SIGNOFF PASS dunstable_ofdm_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record**;
- `signoff run --release`: **SIGNOFF PASS dunstable_ofdm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults**, with `record` passed against the figures that `make signoff` had just written;
- `make handoff` (`release-8`): every view built, the LEF check and the read check of all six constraint files passed (`handoff_read_check: PASS` for each mode at SS and FF, no unmatched object, no port more than 1 ps from the committed constraints).

The ECO adds 345 cells, 13 of them registers, removes 214 cells of the old cones, moves and resizes none of release 1.1's, and reroutes 1,011 nets (`runs/release-1.2.rst`). Release 1.1's RTL, constraints and layout scripts are unchanged; the RTL and bench changes are `eco/release-1.2.patch`, applied to a copy. A first attempt at commit 1a10af6 (`release-6`) stopped on the clock slew of a leaf that twelve new registers shared; the ECO now spreads them over the nearest leaves. Every figure below is release 1.2's unless the row names another run. Release 1.1 is recorded in `runs/release-1.1.rst` and release 1.0, commit 51320e3, in `runs/release-1.0.rst`.

## Targets and results

Each figure names its run; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them, and their power and IR drop, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal, on the patched RTL and the ECO netlist | `release-8` sign-off bench, gatesim |
| both 4,096-point transforms | at most 12,400 core cycles | 12,297 | `release-8` bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 9 in every bench run (19 in release 1.0) | engine assertions, `release-8` sign-off bench |
| cells | about 80,000 in the corrected plan (first estimate about 50,000) | 75,355 after synthesis of release 1.1, 75,358 for the patched RTL; 12,392 flip-flops; 87,104 placed cells with the clock tree, repair, hold and ECO buffers and taps | `release-8` |
| die | at most 302.40 um square (frozen) | 300.24 um square, 90,144 um2, release 1.1's outline | `release-8` sign-off goals and frozen |
| utilization at the floorplan | 52% | 52% (45,326 um2 of cells and SRAMs in a core 295.9 um square) | `release-5` floorplan report (the ECO keeps release 1.1's floorplan) |
| setup, all modes, SS/TT/FF | not negative | +36.1 ps (func and capture at SS); +31.9 ps short after the ECO's first route, met again by setup repair | `release-8` sign-off slack, ECO log |
| hold, all modes, SS/TT/FF | not negative | +11.8 ps (every mode at FF, between registers) | `release-8` sign-off slack |
| capture mode, both functional periods | met, with every OCC gating check | core +36.1 ps at SS; both OCC gate enables met (worst +179.2 ps hold at FF) | `release-8` sign-off slack, `make occ-gating` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; clock pins 39.2 ps against 60 ps at TT | `release-8` sign-off electrical, clocks |
| skew, core and sample | at most 80 ps | 29.8 ps, 3.9 ps | `release-8`, `make clock-report` |
| insertion from each OCC | at most 350 ps | 248.9 ps core, 262.5 ps sample (with the delay buffers that meet the core tree in shift) | `release-8`, `make clock-report` |
| SLVT share | at most 35% of cells | 8.7% of 87,104 | `release-8`, `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 1.18% on the worst rail | `release-8` sign-off ir |
| power at SS, workload | | 113.8 mW | `release-8` sign-off power |
| DRC, LVS, routing | clean | clean | `release-8` sign-off |
| keep-out and sensor access | no cells, no routing below M5 | nothing drawn in the keep-out below M5 nor in the sensor's window and corridor | `release-8`, `make layout-openings` |
| mutants | 85% of all, 70% of control | every mutant caught, all and control (100%), on the patched RTL | `release-8` sign-off mutants |
| coverage | 90% lines and branches | 98.9% lines, 98.5% branches, on the patched RTL | `release-8` sign-off coverage |
| `scan_en` in shift, from its pin | not negative | both select latches: setup +4,698.8 ps SS, +4,914.6 ps FF, hold +345.7 ps SS, +206.7 ps FF; SE pins of all 12,367 scan flops: setup +4,094.4 ps SS, +4,649.7 ps FF, hold +243.0 ps SS, +108.1 ps FF | `release-8`, `make scan-en-timing` |
| OCC select at its clock mux in shift | not negative | each select latch through its AND to the mux select pins, against `test_clk` at the mux: setup +4,418.1 ps SS, hold +40.7 ps FF | `release-8`, `make scan-en-timing` |
| scan shift through every chain | | 12 chains (10 of 1,193 or 1,194, 113 and 316 flops), passed on the ECO netlist; the ECO's 13 new registers are on no chain | `release-8`, `make scan-shift` |
| OCC capture pulses | exactly two, full width | two whole PLL pulses per capture from each OCC, with `scan_en` low for the shortest time, on the RTL and on the routed OCC cells with SS delays | `release-8`, `make occ-sim occ-sim-netlist` |
| `test_clk` in shift | the core, sample and ring trees meet | mean arrival 312.8, 342.5 and 314.6 ps from the pin, within 29.7 ps; release 1.1's hold-fix stage inserts 149 + 9 hold buffers, the ECO none | `release-8`, `make clock-report`, ECO log |

## Closed and open

The RTL was frozen at commit d10623d, and again at release 1.1's commit 5dffca0 after the changes for review R3 (see the specification's section on the freeze). Release 1.2 leaves that RTL as it is and changes the layout by a functional ECO. The limits hold the outline to a die of at most 302.40 um square.

Closed:

- the specification, with the planned size by unit beside the first estimates, the interface note, integration notes and review table, with a review of the nine-cycle schedule and the findings on release 1.1;
- the bit-exact model, its tests and the test cases;
- the full RTL at `BFLY_WIDTH` = 14, the self-checking testbench with twelve runs, coverage and mutants, on release 1.1's RTL and on release 1.2's patched copy;
- the IFFT's read-to-write latency of nine cycles (review R3), with the block schedule, the pair-wise precoder fill and the CP inserter's final map (`runs/block-schedule.rst`);
- the faults E1 to E4 of release 1.1, each with a test that fails on release 1.1's RTL (`make fault-tests`, `make occ-sim-cases`) and passes on release 1.2's: precoder and phase-fold clips set `SATURATED`, a short descriptor packet or a carrier without PRGs plays to its end and a short packet sets `STREAM_ERROR`, the FIFO clears each pointer only while the other side masks it (proof in the specification's section on the FIFO crossing, `make fifo-flush` with a skewed synchronizer model), and the shortest `scan_en` low time in capture (one `test_clk` cycle for the core OCC, two for the sample OCC);
- the functional ECO on release 1.1's routed database: edits by function from the patched synthesis, every start cell left in place and size, the ECO netlist proved equal to the patched RTL (sign-off's equivalence and RTL checks, and `make equivalence-patch`), and the `[frozen]` check of ports, pins, pin order, outline and placement (`runs/release-1.2.rst`);
- the RTL comparison, with only the two-dimensional register arrays that synthesis names apart listed as `[[retimed]]`: three in the butterfly and twelve in the precoder (`runs/rtl-comparison.rst`);
- the three-mode constraints, the flow from synthesis to GDS with the shift-mode hold-fix stage, and the equivalence of the placed netlist with the RTL;
- `test_clk`'s distribution, built by the clock-tree script with a driver for each mux, the trees balanced in shift and the nets kept from repair (`runs/test-clock.rst`);
- the sensor access: a window on M5 to M7 inside the keep-out and an M7 corridor to the north edge, open in the LEF and empty in the GDS;
- the hand-off views of release 1.2: GDS, netlist, LEF, Liberty for each mode at SS and FF, SPEF, and a self-contained SDC for each mode and corner, read back and checked;
- the project's own checks: floorplan and scan targets, clock skew and insertion, SLVT share, the OCC gates' timing checks in capture, `scan_en` timed in shift from its pin to the select latches, the SE pins and each OCC's clock mux select at SS and FF, OCC pulses on the RTL and on the routed OCC cells with SS delays, scan shift through every chain of the ECO netlist, four-state reset, two copies on one ring, no path between a port and an SRAM pin, the FIFO flush check, nothing drawn in the keep-out or the sensor access;
- the worst setup and hold path of each mode in the release records, broken down by `make worst-paths` (`runs/worst-paths-release-8.rst` for release 1.2).

Open:

- scan chains of 1,194 flops against the 1,000 first planned, since twelve scan ports carry about 12,400 flops;
- the 13 registers that the ECO adds are plain flops outside the scan chains, so scan does not reach them or the logic that only they observe;
- the net from `core_clk`'s port to its OCC is driven by a repair buffer (in release 1.1's worst path `wire15601`, a BUFx6f with 26 fF and 77 ps of slew, 117 ps from the port to the gate's output); the clock-tree script should build that net, which a routed-database ECO cannot do;
- OpenSTA with the kit's Liberty as shipped leaves every register behind an OCC unclocked; the integration notes say how to read it;
- the RTL comparison lists the two-dimensional register arrays of the butterfly and the precoder as `[[retimed]]`, and in `release-8` 1,166 of its 42,780 compare points rest on random runs, among them the engine's block records (`runs/rtl-comparison.rst`, `runs/block-schedule.rst`). Synthesis can name array bits as the RTL reader does, but that changes the netlist and needs a new layout;
- the ECO finds changed registers by simulating both netlists over 6,144 patterns and by the new registers that a cone reads; a difference that no pattern reaches and no new register explains would be missed by the edits, and only the equivalence checks after the ECO would show it, as they did for `prgs_taken` (`runs/release-1.2.rst`);
- the bench and gate simulation did not see that `prgs_taken` fault of an earlier ECO layout, nor did `make equivalence-patch`, which compares the outputs from reset rather than register by register: only sign-off's equivalence and RTL checks found it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, release 1.1's bench, coverage and mutants, release 1.2's patched bench, the FIFO flush check and the fault checks, synthesis, floorplan and placement, the floorplan check, the early sign-off run on the placed DEF, the equivalence of the placed netlist with the RTL, and the own checks' bad inputs |
| `make test` | the sign-off command's bench checks alone |
| `make model-test` | the model's tests, with the proof of the IFFT buffer schedule |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth-units` | synthesis with each unit kept as a module, counted into `doc/unit_cells.rst` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/` |
| `make signoff` | release 1.1's layout to GDS, the functional ECO on it, the project's own checks on the ECO layout and the patched RTL, the equivalence of the ECO netlist with the patched RTL, and the ECO configuration's whole sign-off run |
| `make signoff-1.1` | the same for release 1.1 alone, with its own configuration |
| `make eco-src`, `patch` | the patched copy of the RTL and bench in `build/eco_src`, and the functional ECO on release 1.1's routed database in `build/pnr/patch` |
| `make release` | `make signoff`, then `signoff run --release` on the ECO configuration into `build/signoff-release`, one after the other |
| `make worst-paths` | each mode's worst setup and hold paths from a finished sign-off run, with a breakdown of the worst, into `build/worst_paths.rst` |
| `make handoff` | GDS, netlist, LEF (open over the keep-out and the sensor access, and checked), Liberty for each mode and corner, SPEF and a self-contained SDC for each mode and corner, read back and checked against the committed constraints, in `build/handoff`, listed in its `MANIFEST` |
| `make occ-sim`, `occ-sim-netlist`, `occ-gating`, `scan-en-timing`, `sram-port-paths`, `reset-x`, `scan-shift`, `ring-two-copies`, `clock-report`, `vt-share`, `layout-openings`, `fifo-flush`, `equivalence-patch` | the project's own checks; `make backend-check-cases` and `occ-sim-cases` run them on their bad inputs, and `make fault-tests` requires the checks of the faults fixed in release 1.2 to fail on release 1.1's RTL |

The flow needs the installed sign-off command, `signoff`, which judges every result; the machine's open tools (OpenROAD, Verilator, Yosys, KLayout); the ASAP7 platform under `$FLOW_HOME`; and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the structure, memories, schedules, symbol timing, clocks, floorplan and test.
- `doc/interface.rst`: ports, streams, registers, ring, resets and the arithmetic, to verify from.
- `doc/integration.rst`: notes for the top-level owner.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each open sign-off item with its figure and cause, when there is one. Since the `scan_en` window was timed (commit 4263888) none is open, and the file is absent; the open items above are the project's own and sign-off judges none of them.
