# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block after the ECO stage (run `route-10`): the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, and the keep-out for the thermal sensor left of centre, crossed only above M4.

**Sign-off passed.** Run `route-10`, a whole `make signoff` in an empty build folder at commit 72b4046, gave SIGNOFF PASS in the frozen outline: setup and hold in functional, scan-shift and capture modes at SS, TT and FF, electrical limits, crossings, equivalence, DRC, LVS, IR drop, coverage and mutants, with the project's own checks passing beside it. Two items of the specification are missed and stay in `signoff/pending` as the project's own rows: the IFFT's read-to-write latency and the cell count. Run `route-11` repeated it at commit 8d05c98 with the testbench's four new tests and again gave SIGNOFF PASS, with every mutant caught. `runs/route-10.rst` holds the report lines.

## Targets and results

Each figure names its run; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them, and their power and IR drop, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal, on the RTL and the netlists | `route-10` sign-off bench, gatesim |
| both 4,096-point transforms | at most 12,400 core cycles | 12,300 | `route-10` bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 19, listed miss (review R3) | engine assertion, every bench run |
| cells | about 50,000 | 79,370 after synthesis, 14,261 flip-flops; 91,503 placed cells with the clock tree, repair buffers and taps | `route-10` |
| die | 302.40 um square (frozen) | 302.40 um square, 91,446 um2 | `route-10` sign-off goals |
| utilization at the floorplan | 52% | 51.7% (core 298.1 um square) | `route-3` |
| setup, all modes, SS/TT/FF | not negative | +20.3 ps (func and capture at SS) | `route-10` sign-off slack |
| hold, all modes, SS/TT/FF | not negative | +10.7 ps (every mode at FF, after the shift-mode ECO) | `route-10` sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; worst slew 243 ps against 320 ps | `route-10` sign-off electrical |
| skew, core and sample | at most 80 ps | 20.2 ps, 3.0 ps | `route-10`, `make clock-report` |
| insertion from each OCC | at most 350 ps | 246.4 ps core, 110.0 ps sample | `route-10`, `make clock-report` |
| SLVT share | at most 35% of cells | 3.8% | `route-10`, `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 1.18% VDD, 1.09% VSS | `route-10` sign-off ir |
| power at SS, workload | | 115.4 mW | `route-10` sign-off power |
| DRC, LVS, routing | clean | clean | `route-10` sign-off |
| mutants | 85% of all, 70% of control | 30 of 30, 20 of 20 (29 of 30 and 17 of 20 in `route-10`, before the bench's four new tests) | `route-11` sign-off mutants |
| coverage | 90% lines and branches | 98.6% lines, 98.3% branches | `route-10` sign-off coverage |
| scan shift through every chain | | 12 chains, 14,249 flops, passed | `route-10`, `make scan-shift` |
| OCC capture pulses | exactly two | two per capture for each OCC | `route-10`, `make occ-sim` |

## Closed and open

The RTL is frozen at commit d10623d (see the specification's section on the freeze); the outline is a 302.40 um square die, held by the limits.

Closed:

- the specification, interface note, integration notes and review table;
- the bit-exact model, its tests and the nine test cases;
- the full RTL at `BFLY_WIDTH` = 14, the self-checking testbench with twelve runs, coverage and mutants;
- the three-mode constraints, the flow from synthesis to GDS with the shift-mode ECO stage and hand-off views, and the equivalence of the placed netlist with the RTL;
- SIGNOFF PASS for the routed block in the frozen outline (`route-10`);
- the project's own checks: floorplan and scan targets, clock skew and insertion, SLVT share, OCC pulses, scan shift, four-state reset, two copies on one ring.

Open:

- the IFFT's read-to-write latency of 19 cycles against 9 (review R3). The model now holds a buffer layout and schedule that its checker proves within 9 cycles at every size (the specification's section on the latency); the RTL keeps natural order, and taking the schedule needs a three-stage butterfly, a new engine sequencer, a pair-wise precoder fill and a new read map in the CP inserter;
- the cell count, 79,370 against about 50,000 planned, from the precoder (17,000) and the IFFT engine (32,000);
- scan chains of 1,382 flops against the 1,000 first planned, since twelve scan ports carry about 14,000 flops.
- the release: a whole `make handoff` run, whose constraints now stand without the sign-off command's SDC helper (one SDC per mode and corner, read back and checked against the committed ones; so far checked on the routed layout of a snapshot build, not yet in a recorded run), a timer report of each OCC gate's gating check in capture, the OCC simulation on the final netlist with pulse widths checked, routing tracks for the sensor above the keep-out, and a run with `signoff run --release`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, bench, coverage and mutants, synthesis, floorplan and placement, the floorplan check, the early sign-off run on the placed DEF, the equivalence of the placed netlist with the RTL, and the own checks' bad inputs |
| `make test` | the sign-off command's bench checks alone |
| `make model-test` | the model's tests, with the proof of the IFFT buffer schedule |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/` |
| `make signoff` | the layout to GDS, the project's own checks and the whole sign-off run |
| `make handoff` | GDS, netlist, LEF (keep-out open below M5, and checked), Liberty, SPEF and a self-contained SDC for each mode and corner, read back and checked against the committed constraints, in `build/handoff`, listed in its `MANIFEST` |
| `make occ-sim`, `reset-x`, `scan-shift`, `ring-two-copies`, `clock-report`, `vt-share` | the project's own checks |

The flow needs the installed sign-off command, `signoff`, which judges every result; the machine's open tools (OpenROAD, Verilator, Yosys, KLayout); the ASAP7 platform under `$FLOW_HOME`; and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the structure, memories, schedules, symbol timing, clocks, floorplan and test.
- `doc/interface.rst`: ports, streams, registers, ring, resets and the arithmetic, to verify from.
- `doc/integration.rst`: notes for the top-level owner.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each open sign-off item with its figure and cause.
