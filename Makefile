SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# DESIGN
# design.json lists the RTL in dependency order.
TOP := dunstable_ofdm
PARAMETERS := BFLY_WIDTH=14
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS ?= $(THREADS)

# METAL-ONLY CHANGE SOURCES
# A metal-only change keeps the base layout's RTL as it is and gives its own RTL as a patch on a
# copy. The trial change sets REVISION to 0x0201.
ECO_PATCH ?= eco/revision-0x0201.patch
ECO_SRC = build/eco_src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_BUILD ?= build/pnr/metal

include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk

.PHONY: eco-src synth model-test cases test ci ci-function ci-layout early-placed signoff handoff occ-sim occ-sim-netlist \
	occ-sim-cases reset-x ring-two-copies fifo-flush scan-shift equivalence early release

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# MODEL
# The model's own tests, the IFFT schedule proof among them.
model-test:
	python3 -m pytest model -q

# TEST CASES
cases:
	python3 model/gen_cases.py

# PATCHED COPY
# For a metal-only change. The copy's design.json names the patched files.
$(ECO_SRC)/design.json: $(ECO_PATCH) design.json $(RTL) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
		json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# CHECKS
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-bench

# CONTINUOUS INTEGRATION
# The function checks run beside the layout lane, after the model's tests and the OCC simulation's
# bad inputs: the bench, coverage and mutants, then the FIFO flush check. Once placed, the design
# gets the floorplan and scan check, the spare-cell check, the early sign-off run, the equivalence
# proof against the RTL and the own checks' bad inputs, side by side.
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-test occ-sim-cases
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	$(MAKE) fifo-flush

ci-layout: place
	$(MAKE) -j3 check-floorplan spare-cells-placed early-placed equivalence-placed backend-check-cases pin-check-case

early-placed: $(FLOW_BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff-early

# SIGN-OFF
# Release 2.0: the layout to GDS with its shift-mode hold-fix stage, the project's own checks on it,
# and the whole sign-off run, the faults E1 to E3 among them.
OWN_CHECKS = occ-sim occ-sim-netlist reset-x ring-two-copies scan-shift clock-report vt-share layout-openings occ-gating \
	scan-en-timing sram-port-paths fifo-flush spare-cells pin-check

signoff: eco
	$(MAKE) $(OWN_CHECKS) CHECK_BUILD=$(ECO_BUILD) PIN_CHECK_LEF=$(ECO_BUILD)/views/$(TOP).lef
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# RELEASE
# The release run compares against the record that make signoff has just written, so the two runs
# follow one another and never overlap.
release:
	$(MAKE) signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff-release

# METAL-ONLY TRIAL
# REVISION to 0x0201 in metal alone on a copy of release 2.0's routed database after the hold-fix
# stage: bit 0 moves to its other tie, and bit 1 is driven through a spare inverter from its other
# tie. The trial's configuration holds the base layers to the start and proves the netlist equal to
# the patched RTL, so a revision bit that synthesis had folded fails it. Its patch applies to the RTL
# of release 2.0 (commit 73b750d), at which the trial runs; neither make signoff nor CI runs it.
.PHONY: metal-trial

$(METAL_BUILD)/route.odb: $(ECO_BUILD)/route.odb flow/metal.tcl $(FLOW_SCRIPTS)
	mkdir -p $(METAL_BUILD)
	FLOW_BUILD=$(METAL_BUILD) METAL_START=$(ECO_BUILD) $(call run_stage,flow/metal.tcl,$(METAL_BUILD)/metal.log)
	grep '^metal:' $(METAL_BUILD)/metal.log

metal-trial: $(METAL_BUILD)/final.def $(METAL_BUILD)/final.gds $(ECO_SYNTH_NETLIST)
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only frozen,equiv,rtl,structure,routing,drc,lvs,parasitics,slack \
		--out build/signoff-metal

# HAND-OFF
# The views that chip integration takes: GDS, netlist, LEF, Liberty per mode and corner, SPEF and the
# mode constraints. The abstract covers the whole block on every layer, so the routing blockages of
# the DEF are cut out of its obstructions: the keep-out below M5, where the chip places its thermal
# sensor and process monitor, and the window and corridor on M5 to M7 by which it reaches them.
# The constraints are one self-contained SDC for each mode and corner, read back and checked
# (handoff-constraints below). The committed ones in constraints/ source the sign-off command's SDC
# helper, which the chip's owner doesn't have, so they are not handed off; copies that an earlier
# hand-off left are removed. MANIFEST lists each file with its corner and mode.
HANDOFF_DIR = build/handoff
HANDOFF_MODES = func capture shift
HANDOFF_CORNERS = ss ff

handoff: eco
	mkdir -p $(HANDOFF_DIR)
	rm -f $(addprefix $(HANDOFF_DIR)/,func.sdc capture.sdc shift.sdc clocks_interfaces.tcl)
	cp -p $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final_ss.spef $(ECO_BUILD)/final_ff.spef $(HANDOFF_DIR)/
	cp -p $(addprefix $(ECO_BUILD)/views/,$(LIBERTY_VIEWS)) $(HANDOFF_DIR)/
	python3 scripts/lef_keepout.py open $(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/final.def $(HANDOFF_DIR)/$(TOP).lef
	python3 scripts/lef_keepout.py check $(HANDOFF_DIR)/$(TOP).lef $(ECO_BUILD)/final.def
	$(MAKE) pin-check CHECK_BUILD=$(ECO_BUILD)
	$(MAKE) handoff-constraints HANDOFF_LAYOUT=$(ECO_BUILD)
	$(MAKE) handoff-manifest

# HAND-OFF CONSTRAINTS
# For each mode and corner, in HANDOFF_WORK/MODE_CORNER:
# - arrivals.tcl: the clock arrivals that the committed port budgets count from, measured in a timer
#   session that reads the committed SDC as sign-off does, on the routed layout (HANDOFF_LAYOUT's
#   final.def) with the corner's hand-off SPEF (scripts/handoff_arrivals.tcl);
# - HANDOFF_DIR/TOP_MODE_CORNER.sdc: the mode's SDC with clocks_interfaces.tcl inlined and those
#   arrivals folded into plain port budgets (scripts/handoff_sdc.tcl, in tclsh);
# - committed.figures and read_check.txt: the read check (scripts/handoff_read_check.tcl). Fresh
#   sessions on the hand-off netlist and SPEF read the committed SDC, then the hand-off one; the latter
#   fails on an object that matches nothing, on an error, and on a port whose worst setup or hold slack
#   differs from the committed SDC's by more than 1 ps. Each prints one PASS or FAIL line.
# The rules read the hand-off folder's copies and name the DEF only in the recipe, so that pointing
# HANDOFF_LAYOUT at another build's layout never wakes the layout stages' rules.
HANDOFF_LAYOUT ?= $(ECO_BUILD)
HANDOFF_WORK = build/handoff-work
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDCS = $(HANDOFF_CASES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_CHECKS = $(HANDOFF_CASES:%=$(HANDOFF_WORK)/%/read_check.txt)
# Named here, the measured arrivals and the committed SDC's figures stay as the record of each check.
HANDOFF_RECORDS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/$(case)/arrivals.tcl $(HANDOFF_WORK)/$(case)/committed.figures)
HANDOFF_INPUTS = $(HANDOFF_DIR)/final.v $(HANDOFF_DIR)/final_ss.spef $(HANDOFF_DIR)/final_ff.spef \
	$(wildcard constraints/*) scripts/handoff_session.tcl flow/settings.tcl
# handoff_env(MODE_CORNER): the settings that every session of one mode and corner shares.
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
handoff_env = HANDOFF_CORNER=$(call handoff_corner,$(1)) HANDOFF_SPEF=$(HANDOFF_DIR)/final_$(call handoff_corner,$(1)).spef \
	HANDOFF_SESSION=$(HANDOFF_WORK)/$(1)

.PHONY: handoff-constraints handoff-manifest

handoff-constraints: $(HANDOFF_SDCS) $(HANDOFF_RECORDS) $(HANDOFF_CHECKS)
	cat $(HANDOFF_CHECKS) | tee $(HANDOFF_DIR)/read_check.txt

$(HANDOFF_WORK)/%/arrivals.tcl: $(HANDOFF_INPUTS) scripts/handoff_arrivals.tcl
	mkdir -p $(@D)
	$(call handoff_env,$*) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def \
		HANDOFF_OUT=$@ $(TIMER) scripts/handoff_arrivals.tcl > $(@D)/arrivals.log 2>&1 || (tail -20 $(@D)/arrivals.log; exit 1)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/%/arrivals.tcl scripts/handoff_sdc.tcl $(wildcard constraints/*)
	tclsh scripts/handoff_sdc.tcl $(call handoff_mode,$*) $(call handoff_corner,$*) $< $@

$(HANDOFF_WORK)/%/committed.figures: $(HANDOFF_INPUTS) scripts/handoff_read_check.tcl
	mkdir -p $(@D)
	$(call handoff_env,$*) HANDOFF_NETLIST=$(HANDOFF_DIR)/final.v HANDOFF_SDC=constraints/$(call handoff_mode,$*).sdc \
		HANDOFF_FIGURES_OUT=$@ $(TIMER) scripts/handoff_read_check.tcl > $(@D)/committed.log 2>&1 \
		|| (tail -20 $(@D)/committed.log; exit 1)

$(HANDOFF_WORK)/%/read_check.txt: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_WORK)/%/committed.figures $(HANDOFF_INPUTS) \
		scripts/handoff_read_check.tcl
	$(call handoff_env,$*) HANDOFF_NETLIST=$(HANDOFF_DIR)/final.v HANDOFF_SDC=$< HANDOFF_REFERENCE=$(@D)/committed.figures \
		$(TIMER) scripts/handoff_read_check.tcl > $(@D)/read_check.log 2>&1 || status=$$?; \
		grep '^handoff_read_check: \(PASS\|FAIL\) ' $(@D)/read_check.log > $@.tmp || tail -20 $(@D)/read_check.log; \
		cat $@.tmp; test "$${status:-0}" -eq 0 && grep -q '^handoff_read_check: PASS ' $@.tmp
	mv $@.tmp $@

# Each file of the hand-off with its corner and mode ("all" where it serves every one), and what it is.
handoff-manifest:
	{ echo "# $(TOP) hand-off, written by make handoff: file, corner, mode, content"; \
	  echo "final.gds all all layout"; \
	  echo "final.v all all netlist"; \
	  echo "$(TOP).lef all all abstract, open over the keep-out below M5 and the sensor access on M5 to M7"; \
	  $(foreach corner,$(HANDOFF_CORNERS),echo "final_$(corner).spef $(corner) all parasitics";) \
	  $(foreach case,$(HANDOFF_CASES),echo "$(TOP)_$(case).lib $(call handoff_corner,$(case)) $(call handoff_mode,$(case)) timing model";) \
	  $(foreach case,$(HANDOFF_CASES),echo "$(TOP)_$(case).sdc $(call handoff_corner,$(case)) $(call handoff_mode,$(case)) constraints, with the corner's clock arrival";) \
	  echo "read_check.txt all all the constraints' read check"; } > $(HANDOFF_DIR)/MANIFEST
	grep -v '^#' $(HANDOFF_DIR)/MANIFEST | while read file rest; do \
		test -f $(HANDOFF_DIR)/$$file || { echo "handoff-manifest: $$file is missing"; exit 1; }; done
	cat $(HANDOFF_DIR)/MANIFEST

# OWN SIMULATIONS
# The OCC simulation runs on the RTL, and on the OCC cells cut from a routed netlist, without
# delays and with the layout's SS delays.
occ-sim:
	tests/run_occ_sim.sh

occ-sim-netlist: $(CHECK_BUILD)/final.v $(CHECK_BUILD)/final_ss.sdf
	tests/run_occ_sim.sh $^

# It must fail on its bad inputs: a core OCC whose burst lasts three cycles, a sample OCC whose
# select is not retimed, and the RTL with every shortest capture one test_clk period shorter.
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
	OCC_SIM_DIR=build/occ_sim_cases/short OCC_SIM_PLUSARGS=+minimum_less=10 tests/run_occ_sim.sh \
		> build/occ_sim_cases/short.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^OCC SIM FAIL' build/occ_sim_cases/short.log
	grep -q ' sample: last output edge .* before the select returned to test_clk' build/occ_sim_cases/short.log
	grep -q ' sample: high phase begins on PLL and ends on test_clk' build/occ_sim_cases/short.log

reset-x:
	DESIGN_JSON=$(DESIGN_JSON) tests/run_reset_x.sh

scan-shift: $(CHECK_BUILD)/final.v
	tests/run_scan_shift.sh $<

ring-two-copies:
	DESIGN_JSON=$(DESIGN_JSON) tests/run_ring_two_copies.sh

# The clock-crossing FIFO alone, with a synchronizer model that holds chosen bits back by a cycle,
# through resets of either side. FIFO names the file to check.
FIFO ?= rtl/async_fifo.sv

fifo-flush:
	tests/run_fifo_flush.sh $(FIFO)

equivalence: equivalence-synth

# Constraints on the synthesized netlist. The layout flow can point EARLY_INPUT at a placed DEF,
# which adds the tap rule.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(EARLY_INPUT)
