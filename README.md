# Dunstable-OFDM

Dunstable-OFDM is the NR downlink resource-grid mapper and OFDM modulator of a vector signal generator ASIC. It takes RE codes and slot descriptors from the modulation mapper on two AXI4-Stream inputs, maps one carrier of up to 200 MHz onto the resource grid with its DMRS, PTRS, CSI-RS and SSB, precodes two layers onto two antenna ports, and modulates each port with an inverse FFT of up to 4,096 points and a cyclic prefix, at up to 245.76 Msps per port. It is one flat hardened block, `dunstable_ofdm`, in ASAP7 at 1.125 GHz, with twelve 256x256 SRAMs.

![Routed layout](doc/layout.png)

The routed block of run `route-3`: the grid SRAMs at the west end of the south and north bands, the sample buffers east of them, and the keep-out for the thermal sensor left of centre, crossed only above M4.

**The block is not signed off.** Three whole sign-off runs were made on routed layouts (`route-1` to `route-3`), and a partial one (slack, electrical, clocks) on `route-5`. In `route-5` setup and hold pass in every mode (functional, scan shift, capture) at SS, TT and FF; DRC, LVS, power, equivalence with the RTL, coverage and mutants passed in the whole runs. What failed there (a VSS drop beside the keep-out, slew on the constant test nets, one testbench run on the scan netlist, register pairing in the RTL comparison) is repaired in the current commit, whose layout (`route-7`) has not had a sign-off run yet. `signoff/pending` lists each open item.

## Targets and results

Each figure names its run; `runs/runs.rst` maps runs to commits. Sign-off times the extracted routed layout with 5% OCV. The SRAMs have only a typical timing view, so paths through them are estimates.

| target | specification | measured | run |
|---|---|---|---|
| output samples | equal to the bit-exact model | every sample of 12 bench runs equal | `route-3` sign-off bench |
| both 4,096-point transforms | at most 12,400 core cycles | 12,300 | bench `workload` |
| IFFT read-to-write latency | at most 9 cycles | 19, listed miss (review R3) | engine assertion |
| cells | about 50,000 | 79,382 after synthesis, 14,261 flip-flops | `route-3` |
| utilization at the floorplan | 52% | 51.7% (core 298.1 um square) | `route-3` |
| setup, all modes, SS/TT/FF | not negative | met | `route-5` sign-off slack |
| hold, all modes, SS/TT/FF | not negative | met (after the shift-mode ECO) | `route-5` sign-off slack |
| slew, capacitance, fanout | Liberty and SDC limits | 11 pins over on ~test_mode, worst 513 ps against 320 ps | `route-5` sign-off electrical |
| skew, core and sample | at most 80 ps | 25.3 ps, 3.0 ps | `route-3`, `make clock-report` |
| insertion from each OCC | at most 350 ps | 250.3 ps core, 109.1 ps sample | `route-3`, `make clock-report` |
| SLVT share | at most 35% of cells | 4.7% | `route-3`, `make vt-share` |
| static IR drop at SS, 4 mW per SRAM | at most 3% per rail | 1.18% VDD, 1.09% VSS (`route-3` had 10.91% on VSS at a clock buffer in the strip beside the keep-out, blocked since) | `route-6` sign-off power and ir |
| power at SS, workload | | 115.4 mW | `route-6` sign-off |
| DRC, LVS, routing | clean | clean | `route-1` sign-off |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `make ci` |
| coverage | 90% lines and branches | passed | `route-3` sign-off |
| scan shift through every chain | | 12 chains, 14,249 flops, passed | `route-3`, `make scan-shift` |
| OCC capture pulses | exactly two | two per capture for each OCC | `make occ-sim` |

## Closed and open

The RTL is frozen at commit d10623d (see the specification's section on the freeze); the outline is a 302.40 um square die.


Closed:

- the specification, interface note, integration notes and review table;
- the bit-exact model, its tests and the nine test cases;
- the full RTL at `BFLY_WIDTH` = 14, the self-checking testbench with twelve runs, coverage and mutants;
- the three-mode constraints, the flow from synthesis to GDS and hand-off views, and the equivalence of the placed netlist with the RTL;
- the project's own checks: floorplan and scan targets, clock skew and insertion, SLVT share, OCC pulses, scan shift, four-state reset, two copies on one ring.

Open:

- a whole sign-off run on the current layout, and SIGNOFF PASS;
- the IFFT's read-to-write latency of 19 cycles against 9 (review R3), which needs the regrouped buffer layout of the plan;
- the cell count, 79,382 against about 50,000 planned, from the precoder (17,000) and the IFFT engine (32,000);
- scan chains of 1,382 flops against the 1,000 first planned, since twelve scan ports carry about 14,000 flops.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, synthesis, floorplan and placement, the floorplan check, the early sign-off run on the placed DEF, the equivalence of the placed netlist with the RTL, and the own checks' bad inputs |
| `make test` | the sign-off command's bench checks alone |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `views` | the flow, stage by stage, into `build/` |
| `make signoff` | the layout to GDS, the project's own checks and the whole sign-off run |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and constraints in `build/handoff` |
| `make occ-sim`, `reset-x`, `scan-shift`, `ring-two-copies`, `clock-report`, `vt-share` | the project's own checks |

The flow needs the installed sign-off command, `signoff`, which judges every result; the machine's open tools (OpenROAD, Verilator, Yosys, KLayout); the ASAP7 platform under `$FLOW_HOME`; and Python 3 with NumPy and pytest. The synthesis, layout, simulation and equivalence tools, their versions and the step that each one runs are in `tools/README.rst`.

## Documents

- `doc/specification.rst`: the structure, memories, schedules, symbol timing, clocks, floorplan and test.
- `doc/interface.rst`: ports, streams, registers, ring, resets and the arithmetic, to verify from.
- `doc/integration.rst`: notes for the top-level owner.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: each open sign-off item with its figure and cause.
