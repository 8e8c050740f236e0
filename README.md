# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 2.0 (run `release-12`): the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, the keep-out for the thermal sensor left of centre and the M7 corridor by which the chip reaches the sensor.

**Release 2.0 is commit 73b750d** (run `release-12`), a new base layout that takes later fixes in metal alone: release 1.2's fixes of E1 to E3 in the RTL, each held by a sign-off fault; a read-only `REVISION` register (0x0200) of tie pairs that a metal change can swap; every flip-flop of the function on twelve chains of 1,031 or 1,032; 72 spare groups within 24.3 um of every cell; root buffer chains on the clock port nets; and release 1.2's pins, outline and SRAM places. From a clean clone with an empty build folder, `make release THREADS=6` and then `make handoff` ran at that commit:

- `make signoff`: every own check passed, then **SIGNOFF PASS dunstable_ofdm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record**, the faults E1 to E3 among them;
- `signoff run --release`: **SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels**;
- `make handoff`: the LEF's pins and the SRAM places equal release 1.2's, and the six hand-off SDCs passed their read check.

`lock` has nothing to compare in a clone outside the project's folder. There, at the same commit, `signoff run --only lock` passed.

Setup is +53.3 ps at SS and hold +17.8 ps at FF, against release 1.2's +36.1 ps and +11.8 ps. A trial metal-only change to `REVISION` 0x0201 on a copy of the routed database passed its nine sign-off checks with no cell added, moved or resized (`runs/release-2.0.rst`).

| release | commit | what it changed | rebuilt from its commit by |
|---|---|---|---|
| 1.0 | 51320e3 | first sign-off of the block | `make release`, then `make handoff` |
| 1.1 | 5dffca0 | the nine-cycle IFFT schedule (review R3) and the findings on release 1.0 | `make release`, then `make handoff` |
| 1.2 | 8ebac62 | a functional ECO on release 1.1's routed database for E1 to E4 | `make release`, then `make handoff` |
| 2.0 | 73b750d | a new base layout for metal-only changes: E1 to E3 in the RTL, `REVISION`, balanced chains with every flip-flop, spares, clock root chains | `make release`, then `make handoff` |

## Targets and results

Each figure is from run `release-12` (commit 73b750d, release 2.0) unless the row names another; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them, and their power and IR drop, are estimates. Release 1.2's figure stands beside each where it changed.

| target | specification | measured | release 1.2 | source |
|---|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal, on the RTL and the routed netlist | the same | sign-off bench, gatesim |
| both 4,096-point transforms | at most 12,400 core cycles | 12,297 | 12,297 | bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 9 in every bench run | 9 | engine assertions |
| cells | about 80,000 in the corrected plan | 75,774 after synthesis; 12,392 flip-flops; 92,077 placed cells with spares, clock tree, repair and hold buffers and taps | 75,358; 87,104 placed | synthesis log, sign-off, `make vt-share` |
| die | at most 302.40 um square (frozen) | 300.24 um square, 90,144 um2, with release 1.2's pins and SRAM places | the same | sign-off goals, `make pin-check` |
| utilization | 52% at the floorplan | 51.5% at the floorplan in release 1.1's core (cells and SRAMs over the core), 53% routed with spares | 52% | floorplan and final reports |
| setup, all modes, SS/TT/FF | not negative, and at least release 1.2's for metal-only fixes | +53.3 ps (func and capture at SS) | +36.1 ps | sign-off slack |
| hold, all modes, SS/TT/FF | as setup | +17.8 ps (capture at FF) | +11.8 ps | sign-off slack |
| capture mode, both functional periods | met, with every OCC gating check | core +53.3 ps at SS; both OCC gate enables met (worst +171.4 ps hold at FF) | +36.1 ps | sign-off slack, `make occ-gating` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; clock pins 40.5 ps against 60 ps at TT | 39.2 ps | sign-off electrical, clocks |
| slew at the OCCs' clock inputs | at most 50 ps at SS | 16.1 to 16.5 ps; worst root-net pin 38.0 ps | 102.2 ps at the core gate | `make clock-report` |
| port to OCC gate output | given to the integrator | core 141.6 ps SS, 91.6 ps FF; sample 126.6 and 81.0 ps | core 117 ps SS | `make clock-report`, integration notes |
| skew, core and sample | at most 80 ps | 29.2 ps, 5.2 ps | 29.8, 3.9 ps | `make clock-report` |
| insertion from each OCC | at most 350 ps | 255.3 ps core, 248.3 ps sample | 248.9, 262.5 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 8.9% of 92,077 | 8.7% | `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 1.14% on VSS, 0.84% on VDD | 1.18% | sign-off ir |
| power at SS, workload | | 114.0 mW | 113.8 mW | sign-off power |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| keep-out and sensor access | no cells, no routing below M5 | nothing drawn in the keep-out below M5 nor in the sensor's window and corridor | the same | `make layout-openings` |
| mutants | 85% of all, 70% of control | 100%, 100% | 100% | sign-off mutants |
| coverage | 90% lines and branches | 98.9% lines, 98.5% branches | the same | sign-off coverage |
| faults E1 to E3 | each caught | 3 of 3 (bench runs `mixed` and `backpressure`, `make fifo-flush`) | tests that failed on release 1.1 | sign-off faults |
| RTL comparison | every register paired | no `[[retimed]]` entry; 1,166 of 40,463 compare points on random cycles | 15 arrays retimed; 1,166 of 42,780 | sign-off rtl |
| scan chains | every function flop on twelve chains of at most 1,040 | 12,380 flops, 1,031 or 1,032 a chain, two chains passing into the core tree; shift passed through every chain | 1,194 longest; 13 flops off the chains | `make scan-shift`, placed floorplan check |
| spares | within 30 um of every function cell, 1 to 2% of the cells | 72 groups, 1,152 cells (1.25%), farthest cell 24.3 um; 16 revision tie pairs abutting | none | `make spare-cells` |
| `scan_en` in shift, from its pin | not negative | select latches: setup +4,640.4 ps SS, +4,875.5 ps FF, hold +379.5 ps SS, +233.6 ps FF; the SE pins of all 12,380 scan flops met | the same checks met | `make scan-en-timing` |
| OCC select at its clock mux in shift | not negative | setup +4,411.5 ps or more; hold +100.5 ps SS, +35.8 ps FF (the sample mux's A2); -0.6 ps FF at the core mux's B2 before the fix of 412c19c (run `release-11`) | +40.7 ps FF | `make scan-en-timing` |
| OCC capture pulses | exactly two, full width | two whole PLL pulses per capture from each OCC, with `scan_en` low for the shortest time, on the RTL and on the routed OCC cells with SS delays | the same | `make occ-sim occ-sim-netlist` |
| `test_clk` in shift | the core, sample and ring trees meet | mean arrival 401.0, 411.3 and 406.3 ps from the pin, within 10.2 ps | within 29.7 ps | `make clock-report` |
| trial metal-only change | signed off for frozen base layers, equivalence, DRC, LVS and slack | `REVISION` 0x0201 on release 2.0's routed database: 0 cells added, moved or resized, 4 nets rerouted; nine checks passed, setup +53.3 ps, hold +17.8 ps | | `make metal-trial`, `runs/release-2.0.rst` |

## Closed and open

The RTL freeze is at release 2.0's commit, 73b750d (the specification's section on the freeze lists each change with its reason). The limits hold the outline to a die of at most 302.40 um square, and release 2.0 keeps release 1.1's 300.24 um.

Closed in release 2.0 (`release-12` unless named):

- release 1.2's fixes of E1 to E3 in `rtl/` and the bench, every bench case of release 1.2 kept and passing, each fault put back by a reverse patch in `tests/faults/` and caught by sign-off's `faults` check;
- `REVISION` at ring address 0x03 (0x0200), 16 tie pairs held through synthesis and placed together, read by the bench and by the check of two copies on one ring; `make spare-cells` fails on a bit whose ties both drive nothing;
- the RTL comparison with no `[[retimed]]` entry: every register paired, and the points that rest on random cycles listed with their cause (`runs/rtl-comparison.rst`);
- every flip-flop of the function on twelve chains of 1,031 or 1,032 flops, two of them passing from the sample or ring tree into the core tree without a lockup latch (shift hold there +39.8 ps or more at FF in a timer session on `release-9`, not repeated on `release-12`, whose sign-off hold passed in every mode);
- 72 spare groups of 16 cells (two `SDFHx3`, NAND2, NOR2, INV, BUF, AND2, OR2, XOR2, AOI21, OAI21, AOI22, OAI22 and three ties), 1,152 cells or 1.25% of 92,077 placed cells, every function cell within 24.3 um of a group;
- root buffer chains on the four clock port nets, kept from repair: 16.1 to 16.5 ps of slew at the OCC clock inputs at SS, against 102.2 ps at release 1.2's core gate;
- release 1.2's pins, pin order, outline and SRAM places, checked against a table of its floorplan (`make pin-check`);
- the hold of each OCC select at its clock mux in shift, +35.8 ps or more at FF, with two buffers after each select's AND gate (`make scan-en-timing`), and the OCC simulation with SS delays on that layout;
- the trial metal-only change to `REVISION` 0x0201 on release 2.0's routed database (`runs/release-2.0.rst`);
- the review of the release 2.0 plan (B1 to B5) and of the changed specification (S1 to S11), in the review table.

Open:

- `RATE` 0 lets `txN_valid` rise in consecutive cycles, against the requirements' every other cycle (review S9); release 2.0 changes no function beyond the freeze list, and the interface note states the behaviour;
- the SRAMs have only a typical timing view, so paths through them, their power and their IR drop are estimates;
- OpenSTA with the kit's Liberty as shipped leaves every register behind an OCC unclocked; the integration notes say how to read it;
- 1,166 of the RTL comparison's 40,463 compare points rest on random cycles (1,161 to 1,167 in different runs), all undecided multiplier, adder and parity cones (`runs/rtl-comparison.rst`);
- the OCC simulation runs at SS only, and the FIFO proof is by reasoning and the bench, with no model checker;
- the spare check counts spares by name, so after a metal-only change it still counts the spares that the change used.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, the bench, coverage and mutants, the FIFO flush check, synthesis, floorplan and placement, the floorplan and scan check, the spare-cell check on the placed DEF, the early sign-off run on the placed DEF, the equivalence of the placed netlist with the RTL, and the own checks' bad inputs |
| `make test` | the sign-off command's bench checks alone |
| `make model-test` | the model's tests, with the proof of the IFFT buffer schedule |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth-units` | synthesis with each unit kept as a module, counted into `doc/unit_cells.rst` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/` |
| `make eco` | the shift-mode hold-fix stage on the routed layout, with its final files and views in `build/pnr/eco`, the layout that sign-off reads |
| `make signoff` | the layout to GDS, the project's own checks on it and the whole sign-off run of `signoff/dunstable_ofdm.toml`, the faults E1 to E3 among them |
| `make release` | `make signoff`, then `signoff run --release` into `build/signoff-release`, one after the other |
| `make metal-trial` | the trial metal-only change (`REVISION` to 0x0201) on a copy of the routed layout, and its sign-off checks with `signoff/dunstable_ofdm_metal.toml` into `build/signoff-metal` |
| `make worst-paths` | each mode's worst setup and hold paths from a finished sign-off run, with a breakdown of the worst, into `build/worst_paths.rst` |
| `make handoff` | GDS, netlist, LEF (open over the keep-out and the sensor access, and checked, with its pins against release 1.2's), Liberty for each mode and corner, SPEF and a self-contained SDC for each mode and corner, read back and checked against the committed constraints, in `build/handoff`, listed in its `MANIFEST` |
| `make occ-sim`, `occ-sim-netlist`, `occ-gating`, `scan-en-timing`, `sram-port-paths`, `reset-x`, `scan-shift`, `ring-two-copies`, `clock-report`, `vt-share`, `layout-openings`, `fifo-flush`, `spare-cells`, `pin-check` | the project's own checks; `make backend-check-cases`, `pin-check-case` and `occ-sim-cases` run them on their bad inputs |
| `make pin-table` | writes the table of release 1.2's pins and SRAM places from its floorplan (see `flow/backend.mk`) |

The flow needs the installed sign-off command, `signoff`, which judges every result; the machine's open tools (OpenROAD, Verilator, Yosys, KLayout); the ASAP7 platform under `$FLOW_HOME`; and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the structure, memories, schedules, symbol timing, clocks, floorplan and test.
- `doc/interface.rst`: ports, streams, registers, ring, resets and the arithmetic, to verify from.
- `doc/integration.rst`: notes for the top-level owner.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each open sign-off item with its figure and cause, when there is one. None is open: the select-hold row that `release-11` needed was removed with its fix (412c19c).
