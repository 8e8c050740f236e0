SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# DESIGN
# design.json lists the RTL in dependency order.
TOP := dunstable_ofdm
PARAMETERS := BFLY_WIDTH=14
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk

.PHONY: synth model-test cases test ci ci-function ci-layout early-placed signoff handoff occ-sim occ-sim-netlist \
	occ-sim-cases reset-x ring-two-copies scan-shift equivalence early

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# MODEL
# The model's own tests, the IFFT schedule proof among them.
model-test:
	python3 -m pytest model -q

# TEST CASES
cases:
	python3 model/gen_cases.py

# CHECKS
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-bench

# CONTINUOUS INTEGRATION
# The function checks run beside the layout lane, after the model's tests and the OCC simulation's
# bad inputs. Once placed, the design gets the floorplan check, the early sign-off run, the
# equivalence proof against the RTL and the own checks' bad inputs, side by side.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-test occ-sim-cases
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-layout: place
	$(MAKE) -j3 check-floorplan early-placed equivalence-placed backend-check-cases

early-placed: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff-early

# SIGN-OFF
# Rebuilds the layout to GDS with its views, runs the project's own checks, then the whole sign-off.
signoff: eco
	$(MAKE) occ-sim occ-sim-netlist reset-x ring-two-copies scan-shift clock-report vt-share layout-openings occ-gating \
		CHECK_BUILD=$(ECO_BUILD)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record

# HAND-OFF
# The views that chip integration takes: GDS, netlist, LEF, Liberty per corner, SPEF and the mode
# constraints. The abstract covers the whole block on every layer, so the keep-out is cut out of
# its obstructions below M5, where the chip places its thermal sensor and process monitor.
HANDOFF_DIR = build/handoff

handoff: eco
	mkdir -p $(HANDOFF_DIR)
	cp $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final_ss.spef $(ECO_BUILD)/final_ff.spef $(HANDOFF_DIR)/
	cp $(addprefix $(ECO_BUILD)/views/,$(LIBERTY_VIEWS)) $(HANDOFF_DIR)/
	python3 scripts/lef_keepout.py open $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/final.def $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/lef_keepout.py check $(HANDOFF_DIR)/$(TOP).lef $(ECO_BUILD)/final.def
	cp constraints/*.sdc constraints/clocks_interfaces.tcl $(HANDOFF_DIR)/

# OWN SIMULATIONS
# The OCC simulation runs on the RTL, and on the OCC cells cut from a routed netlist, without
# delays and with the layout's SS delays.
occ-sim:
	tests/run_occ_sim.sh

occ-sim-netlist: $(CHECK_BUILD)/final.v $(CHECK_BUILD)/final_ss.sdf
	tests/run_occ_sim.sh $^

# It must fail on its bad inputs: a core OCC whose burst lasts three cycles, and a sample OCC whose
# select is not retimed.
occ-sim-cases:
	mkdir -p build/occ_sim_cases
	OCC_SIM_DIR=build/occ_sim_cases/burst3 tests/run_occ_sim.sh tests/cases/occ_bad_burst3.v \
		> build/occ_sim_cases/burst3.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^OCC SIM FAIL' build/occ_sim_cases/burst3.log
	grep -q ' core: PLL pulse 3, expected 2' build/occ_sim_cases/burst3.log
	OCC_SIM_DIR=build/occ_sim_cases/select tests/run_occ_sim.sh tests/cases/occ_bad_select.v \
		> build/occ_sim_cases/select.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^OCC SIM FAIL' build/occ_sim_cases/select.log
	grep -q ' sample: .*glitch or runt' build/occ_sim_cases/select.log

reset-x:
	tests/run_reset_x.sh

scan-shift: $(CHECK_BUILD)/final.v
	tests/run_scan_shift.sh $<

ring-two-copies:
	tests/run_ring_two_copies.sh

equivalence: equivalence-synth

# Constraints on the synthesized netlist. The layout flow can point EARLY_INPUT at a placed DEF,
# which adds the tap rule.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)
