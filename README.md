# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block of release 3.0 (run `release-13`): the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, the keep-out for the thermal sensor left of centre and the M7 corridor by which the chip reaches the sensor.

**Release 3.0 is commit 964407a**, a new base layout that mends four faults of release 2.0: a symbol held at a run stop and later sent with the settings of a later apply, CSI-RS, PBCH DMRS and PTRS mapped otherwise than TS 38.211 maps them, `RATE` 0 sending valids in consecutive cycles, and a sensor keep-out sized on the core instead of the outline. `REVISION` reads 0x0300. Ports, pins, pin order, outline and SRAM places are release 1.2's, as in release 2.0. Commit 284d0f5 then changed only the precoder's assertions, one of which failed after a core reset of three cycles, and 9c1ae2f added such resets to the bench. Synthesis leaves assertions out, so the netlist, DEF and SPEF are byte for byte 964407a's and the GDS differs only in its time stamps (`runs/reset-checks.rst`). The release's figures now come from run `release-14` at commit 9c1ae2f, made from clean clones with empty build folders:

- `make signoff THREADS=6`: the layout, then every own check passed. Its sign-off run was stopped unfinished at the end of the session, with no check failed;
- `signoff run --release`, in a second clone at the same commit after `make handoff` there: **SIGNOFF PASS dunstable_ofdm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels**, the faults E1 to E3 among them, its figures within 2% of release-13's record;
- `make handoff`: the LEF open over the keep-out and the sensor access, its pins and the SRAM places equal to release 1.2's, and the six hand-off SDCs passed their read check.

Run `release-13` at 964407a gave SIGNOFF PASS in both runs on the same layout.

`lock` has nothing to compare in a clone outside the project's folder. There, at the same commit, `signoff run --only lock` passed.

Setup is +61.1 ps at SS and hold +21.7 ps at FF, against release 2.0's +53.3 ps and +17.8 ps. The keep-out is drawn at x = 70.038 to 170.154 um and y = 99.90 to 200.34 um, around the square of one ninth of the outline. Each mend has a test that fails on release 2.0 (`runs/release-3.0.rst`).

| release | commit | what it changed | rebuilt from its commit by |
|---|---|---|---|
| 1.0 | 51320e3 | first sign-off of the block | `make release`, then `make handoff` |
| 1.1 | 5dffca0 | the nine-cycle IFFT schedule (review R3) and the findings on release 1.0 | `make release`, then `make handoff` |
| 1.2 | 8ebac62 | a functional ECO on release 1.1's routed database for E1 to E4 | `make release`, then `make handoff` |
| 2.0 | 73b750d | a new base layout for metal-only changes: E1 to E3 in the RTL, `REVISION`, balanced chains with every flip-flop, spares, clock root chains | `make release`, then `make handoff`; `make metal-trial` for its trial metal-only change |
| 3.0 | 964407a | a new base layout: the stop rule of both streams, TS 38.211's CSI-RS, PBCH DMRS and PTRS, `RATE` 0 as 1, the keep-out on the outline | `make release`, then `make handoff` |

## Targets and results

Each figure is from run `release-13` (commit 964407a, release 3.0) unless the row names another. Run `release-14` (commit 9c1ae2f) on the identical layout gave the same setup, hold, power, cell and area figures, and the bench rows hold for its twelve runs; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them, and their power and IR drop, are estimates. Release 2.0's figure (run `release-12`) stands beside each where it changed.

| target | specification | measured | release 2.0 | source |
|---|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal, on the RTL and the routed netlist | the same, on the old reference signals | sign-off bench, gatesim |
| stop rule | every taken symbol sent before `core_idle`, no packet started while stopped unless the allocator waits for it | met in bench run `scs15` | symbol 3 never sent, beats taken while stopped | bench |
| reference signals | TS 38.211's CSI-RS, PBCH DMRS and PTRS | model tests and six bench runs bit-exact | not met | model tests, bench |
| sample spacing | at most every other cycle | no two valids in consecutive cycles in any run, `RATE` 0 included | 1,094 consecutive pairs at `RATE` 0 | bench |
| both 4,096-point transforms | at most 12,400 core cycles | 12,297 | 12,297 | bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 9 in every bench run | 9 | engine assertions |
| cells | about 80,000 in the corrected plan | 75,924 after synthesis; 12,409 flip-flops; 94,925 placed cells with spares, clock tree, repair and hold buffers and taps | 75,774; 92,077 placed | sign-off, `make vt-share` |
| die | at most 302.40 um square (frozen) | 300.24 um square, 90,144 um2, with release 1.2's pins and SRAM places | the same | sign-off goals, `make pin-check` |
| utilization | 52% at the floorplan | 51.6% at the floorplan in release 1.1's core (cells and SRAMs over the core), 53% routed with spares | 51.5% | floorplan and final reports |
| keep-out | one ninth of the outline, centred halfway up, 40% in from the west; no cells, no routing below M5 | x = 70.038 to 170.154 um, y = 99.90 to 200.34 um, around the 100.08 um square; nothing drawn in it below M5 nor in the sensor's window and corridor | 71.172 to 169.884 um, 100.71 to 199.53 um | `make check-floorplan`, `make layout-openings` |
| setup, all modes, SS/TT/FF | not negative, and at least release 1.2's (+36.1 ps) for metal-only fixes | +61.1 ps (func and capture at SS, in the precoder's phase fold) | +53.3 ps | sign-off slack |
| hold, all modes, SS/TT/FF | not negative, and at least +11.8 ps | +21.7 ps (every mode at FF, into the IFFT engine's `key[6]` scan input) | +17.8 ps | sign-off slack |
| capture mode, both functional periods | met, with every OCC gating check | core +61.1 ps at SS; both OCC gate enables met (worst +168.8 ps hold at FF) | +53.3 ps | sign-off slack, `make occ-gating` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over; clock pins 35.3 ps against 60 ps at TT | 40.5 ps | sign-off electrical, clocks |
| slew at the OCCs' clock inputs | at most 50 ps at SS | 16.1 to 16.6 ps; worst root-net pin 28.5 ps | 16.1 to 16.5 ps; 38.0 ps | `make clock-report` |
| port to OCC gate output | given to the integrator | core 137.6 ps SS, 89.1 ps FF; sample 123.4 and 78.8 ps | core 141.6 ps SS | `make clock-report`, integration notes |
| skew, core and sample | at most 80 ps | 36.1 ps, 4.6 ps | 29.2, 5.2 ps | `make clock-report` |
| insertion from each OCC | at most 350 ps | 284.3 ps core, 292.3 ps sample | 255.3, 248.3 ps | `make clock-report` |
| SLVT share | at most 35% of cells | 8.2% of 94,925 | 8.9% | `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 2.32% on VDD, 1.33% on VSS | 0.84%, 1.14% | sign-off ir |
| power at SS, workload | | 114.5 mW | 114.0 mW | sign-off power |
| DRC, LVS, routing | clean | clean | clean | sign-off |
| mutants | 85% of all, 70% of control | 100%, 100% | 100% | sign-off mutants |
| coverage | 90% lines and branches | 99.0% lines, 98.5% branches | 98.9%, 98.5% | sign-off coverage |
| faults E1 to E3 | each caught | 3 of 3 (bench runs `mixed` and `backpressure`, `make fifo-flush`) | the same | sign-off faults |
| RTL comparison | every register paired | no `[[retimed]]` entry; 11,250 of 12,413 registers' next states proved, the rest equal over 64 random runs of 20,000 cycles | 1,166 of 40,463 compare points on random cycles | sign-off rtl |
| scan chains | every function flop on twelve chains of at most 1,040 | 12,399 flops, 1,033 or 1,034 a chain, two chains passing into the core tree; shift passed through every chain | 1,031 or 1,032 | `make scan-shift`, placed floorplan check |
| spares | within 30 um of every function cell, 1 to 2% of the cells | 74 groups, 1,184 cells (1.25%), farthest cell 20.0 um; 16 revision tie pairs | 72 groups, 24.3 um | `make spare-cells` |
| `scan_en` in shift, from its pin | not negative | select latches: setup +4,608.0 ps SS, +4,862.1 ps FF, hold +463.3 ps SS, +268.9 ps FF; the SE pins of all 12,399 scan flops met | the same checks met | `make scan-en-timing` |
| OCC select at its clock mux in shift | not negative | setup +4,408.2 ps or more; hold +100.5 ps SS (sample A2), +32.1 ps FF (core B2) | +35.8 ps FF | `make scan-en-timing` |
| OCC capture pulses | exactly two, full width | two whole PLL pulses per capture from each OCC, with `scan_en` low for the shortest time, on the RTL and on the routed OCC cells with SS delays, no edge spread | the same | `make occ-sim occ-sim-netlist` |
| `test_clk` in shift | the core, sample and ring trees meet | mean arrival 422.1, 453.9 and 450.9 ps from the pin, within 31.8 ps | within 10.2 ps | `make clock-report` |

## Closed and open

The RTL freeze is at release 3.0's commit, 964407a (the specification's section on the freeze lists each change with its reason). After it, commit 284d0f5 changed only assertions, which synthesis leaves out. The limits hold the outline to a die of at most 302.40 um square, and release 3.0 keeps release 1.1's 300.24 um.

Closed in release 3.0 (`release-13` unless named), each with a test that fails on release 2.0:

- the stop rule: every symbol of which a beat was taken leaves before `core_idle` rises, and no stream takes a new packet while `run` is 0 unless the allocator waits for it (bench run `scs15`);
- TS 38.211's CSI-RS (two values per RB, fd-CDM2), PBCH DMRS (one sequence over the SSB's three PBCH symbols, with `pbch_last`) and PTRS (`ptrs_rb_offset`), in the interface note, the model and the allocator (model tests, bench runs `workload`, `scs15`, `scs30`, `scs120`, `mixed` and `test_modes`);
- `RATE` 0 paces as 1, so no valid follows another in the next cycle (review S9, bench run `sample_reset`);
- the keep-out sized and centred on the outline, x = 70.038 to 170.154 um and y = 99.90 to 200.34 um, in the flow and in its check (`make check-floorplan` with the bad input of release 2.0's box);
- the `scan_en` net from its pin to the select-latch delay chains kept from repair, so that the OCC simulation with SS delays holds the 0.3 ns setup window (`runs/release-3.0.rst`);
- the review of the changed specification (A1 to A3, G3, R1, K1), in the review table.

Closed after release 3.0, with no change to its netlist or layout:

- the precoder's assertions read back across a reset, so a core reset of three cycles, the shortest that the interface note allows, stopped the simulation when it met a sample-buffer read. They now look back only to cycles after the last reset (commit 284d0f5), and bench run `core_reset` holds the core reset low for exactly three cycles at three places in the fill, which fails on 964407a's RTL (commit 9c1ae2f, `runs/reset-checks.rst`).

Open:

- TS 38.211 counts the DMRS, PTRS and CSI-RS sequences from common resource block 0, and the block from the carrier's first subcarrier, so a carrier that does not start at CRB 0 gets other values (review G1); PDSCH data on the odd subcarriers of a DMRS symbol cannot be expressed (review G2). Both need a new register or field, which release 3.0 does not add;
- the stop rule's bench test uses a carrier with no RB, so its symbols are told apart only by number and length; it pairs a descriptor taken before the stop with a later RE packet, not the other way round; and no test holds the sample or ring reset input low for exactly three cycles, the shortest time that the interface note allows;
- the bench's three-cycle core resets are placed by counting core cycles from a descriptor beat, since the bench sees only the ports. An RTL change that moves the precoder's fill by one cycle can put them on writes instead of the reads that they are meant to meet, and the run would then pass without meeting the hazard. The counts fit only the `short` case;
- release 3.0 has no metal-only trial of its own; release 2.0's (`make metal-trial`) runs at commit 73b750d, whose RTL its patch fits;
- the SRAMs have only a typical timing view, so paths through them, their power and their IR drop are estimates;
- OpenSTA with the kit's Liberty as shipped leaves every register behind an OCC unclocked; the integration notes say how to read it;
- 1,163 of 12,413 registers' next states are not proved by the RTL comparison and rest on 64 random runs of 20,000 cycles (`runs/rtl-comparison.rst` sorts release 2.0's undecided points by cause; release 3.0's were not sorted again);
- the VDD drop of 2.32% (against 0.84% in release 2.0) peaks at the west end of two rows beside the blocked strip south of the keep-out's east corner, at x = 170.2 um and y = 89.4 um, where two core clock-tree buffers sit at the end of a rail fed from the east; it is inside the 3% limit, but leaves the chip's grid 0.68% of VDD, and the grid was not changed for it
- the timing table of the two chains' tree changes in the specification comes from a timer session on `release-9`; release 3.0's chains were stitched anew, and only sign-off's shift-mode hold times them;
- why buffers after the select latch broke the latch's setup in the OCC simulation (release 2.0's second select-hold attempt) was not found;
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
| `make metal-trial` | at release 2.0's commit, 73b750d, whose RTL its patch fits: the trial metal-only change (`REVISION` to 0x0201) on a copy of the routed layout, and its sign-off checks with `signoff/dunstable_ofdm_metal.toml` into `build/signoff-metal`; neither `make signoff` nor CI runs it |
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
- `signoff/pending`: each open sign-off item with its figure and cause, when there is one. None is open, and no item has a reason starting with 'tool:'.
