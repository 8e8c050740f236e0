# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 1.0 (run `release-2`, after the ECO stage): the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, and the keep-out for the thermal sensor left of centre, with the M7 corridor by which the chip reaches the sensor running from it to the north edge.

**Release 1.0 at commit 46d01d1 (run `release-2`).** From a clean checkout with an empty build folder, `make signoff` gave **SIGNOFF PASS** (28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record), with every own check passing. `signoff run --release` on the same build, started beside it rather than after it, gave **SIGNOFF FAIL** on `record` alone (28 passed): it compared the count of timing exceptions, now 48, with route-11's record of 52, which `make signoff` renewed only at its end. A `--release` run against the renewed record is still to be done. `make handoff` built every view and passed its checks. `runs/release-1.0.rst` holds the report lines and the first attempt (`release-1`, stopped on a scan chain that ended on a synchronizer's first stage). The specification's read-to-write latency and cell count are missed and stay in `signoff/pending` as the project's own rows.

## Targets and results

Each figure names its run; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them, and their power and IR drop, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal, on the RTL and the netlists | `release-2` sign-off bench, gatesim |
| both 4,096-point transforms | at most 12,400 core cycles | 12,300 | `release-2` bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 19, listed miss (review R3) | engine assertion, every bench run |
| cells | about 80,000 in the corrected plan (first estimate about 50,000) | 79,370 after synthesis, 14,261 flip-flops; 92,944 placed cells with the clock tree, repair and hold buffers and taps | `release-2` |
| die | 302.40 um square (frozen) | 302.40 um square, 91,446 um2 | `release-2` sign-off goals |
| utilization at the floorplan | 52% | 51.7% (core 298.1 um square) | `route-3` |
| setup, all modes, SS/TT/FF | not negative | +27.4 ps (func and capture at SS) | `release-2` sign-off slack |
| hold, all modes, SS/TT/FF | not negative | +10.8 ps (func and capture at FF) | `release-2` sign-off slack |
| capture mode, both functional periods | met, with every OCC gating check | core +27.4 ps, sample +626.1 ps at SS; both OCC gate enables met (worst +93.3 ps hold at FF) | `release-2` sign-off slack, `make occ-gating` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 251 ps against 320 ps | `release-2` sign-off electrical |
| skew, core and sample | at most 80 ps | 21.8 ps, 2.6 ps | `release-2`, `make clock-report` |
| insertion from each OCC | at most 350 ps | 251.3 ps core, 122.3 ps sample | `release-2`, `make clock-report` |
| SLVT share | at most 35% of cells | 5.0% | `release-2`, `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 1.32% VDD (8.3 mV), 1.14% VSS | `release-2` sign-off ir |
| power at SS, workload | | 115.9 mW, of which the SRAMs 86.3 mW | `release-2` sign-off power |
| DRC, LVS, routing | clean | clean: no DRC violation, LVS 7 of 7, routing 5 of 5 | `release-2` sign-off |
| keep-out and sensor access | no cells, no routing below M5 | nothing drawn in the keep-out below M5 nor in the sensor's window and corridor | `release-2`, `make layout-openings` |
| mutants | 85% of all, 70% of control | every mutant caught, all and control (100%) | `release-2` sign-off mutants |
| coverage | 90% lines and branches | 98.6% lines, 98.3% branches | `release-2` sign-off coverage |
| `scan_en` in shift, from its pin | not negative | both select latches: setup +4,718.1 ps SS, +4,933.3 ps FF, hold +351.8 ps SS, +202.4 ps FF; SE pins of all 14,249 scan flops: setup +3,887.7 ps SS, +4,506.6 ps FF, hold +221.6 ps SS, +101.2 ps FF | `release-2`, `make scan-en-timing` |
| scan shift through every chain | | 12 chains (10 of 1,382, 113 and 316 flops), passed on the post-ECO netlist | `release-2`, `make scan-shift` |
| OCC capture pulses | exactly two, full width | two whole PLL pulses per capture from each OCC, on the RTL and on the routed OCC cells with SS delays | `release-2`, `make occ-sim occ-sim-netlist` |

## Closed and open

The RTL is frozen at commit d10623d (see the specification's section on the freeze); the outline is a 302.40 um square die, held by the limits.

Closed:

- the specification, interface note, integration notes and review table;
- the bit-exact model, its tests and the nine test cases;
- the full RTL at `BFLY_WIDTH` = 14, the self-checking testbench with twelve runs, coverage and mutants;
- the three-mode constraints, the flow from synthesis to GDS with the shift-mode ECO stage, and the equivalence of the placed netlist with the RTL;
- the sensor access: a window on M5 to M7 inside the keep-out and an M7 corridor to the north edge, open in the LEF and empty in the GDS;
- the hand-off views of release 1.0: GDS, netlist, LEF, Liberty for each mode at SS and FF, SPEF, and a self-contained SDC for each mode and corner, read back and checked;
- the project's own checks: floorplan and scan targets, clock skew and insertion, SLVT share, the OCC gates' timing checks in capture, `scan_en` timed in shift from its pin to the select latches and the SE pins at SS and FF, OCC pulses on the RTL and on the routed OCC cells with SS delays, scan shift through every chain of the post-ECO netlist, four-state reset, two copies on one ring, nothing drawn in the keep-out or the sensor access.

Open:

- `signoff run --release` against the record that `make signoff` wrote at 46d01d1: the run beside it failed only on that record, and the repeat (about 95 minutes) is not yet run;
- the IFFT's read-to-write latency of 19 cycles against 9 (review R3). The model holds a buffer layout and schedule that its checker proves within 9 cycles at every size (the specification's section on the latency); the RTL keeps natural order, and taking the schedule needs a three-stage butterfly, a new engine sequencer, a pair-wise precoder fill and a new read map in the CP inserter;
- the cell count, 79,370 against about 50,000 planned, from the precoder (17,000) and the IFFT engine (32,000);
- scan chains of 1,382 flops against the 1,000 first planned, since twelve scan ports carry about 14,000 flops;
- `scan_en` has a setup window of 0.2 ns before each `test_clk` rise (with SS delays a fall 40 to 150 ps before a rise cut an OCC pulse short). `make scan-en-timing` times `scan_en` into the select latches and the SE pins, but it holds the latch outputs, so the path from each latch to its mux select, where the pulse was cut, is still covered only by the tester's rule;
- `test_clk` reaches the core OCC through a buffer that it shares with the other two muxes, which the flow's port repair chose. In shift the core registers see `test_clk` 361 ps after the port and the sample registers 250 ps, and the ECO stage spends about 1,290 hold buffers on the difference. No script builds that part of the clock;
- OpenSTA with the kit's Liberty as shipped leaves every register behind an OCC unclocked; the integration notes say how to read it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, bench, coverage and mutants, synthesis, floorplan and placement, the floorplan check, the early sign-off run on the placed DEF, the equivalence of the placed netlist with the RTL, and the own checks' bad inputs |
| `make test` | the sign-off command's bench checks alone |
| `make model-test` | the model's tests, with the proof of the IFFT buffer schedule |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/` |
| `make signoff` | the layout to GDS, the project's own checks and the whole sign-off run |
| `make handoff` | GDS, netlist, LEF (open over the keep-out and the sensor access, and checked), Liberty for each mode and corner, SPEF and a self-contained SDC for each mode and corner, read back and checked against the committed constraints, in `build/handoff`, listed in its `MANIFEST` |
| `make occ-sim`, `occ-sim-netlist`, `occ-gating`, `scan-en-timing`, `reset-x`, `scan-shift`, `ring-two-copies`, `clock-report`, `vt-share`, `layout-openings` | the project's own checks; `make backend-check-cases` and `occ-sim-cases` run them on their bad inputs |

The flow needs the installed sign-off command, `signoff`, which judges every result; the machine's open tools (OpenROAD, Verilator, Yosys, KLayout); the ASAP7 platform under `$FLOW_HOME`; and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the structure, memories, schedules, symbol timing, clocks, floorplan and test.
- `doc/interface.rst`: ports, streams, registers, ring, resets and the arithmetic, to verify from.
- `doc/integration.rst`: notes for the top-level owner.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each open sign-off item with its figure and cause.
