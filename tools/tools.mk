# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
# the simulator's name for tools/sim_bench.sh
BENCH_SIMULATOR ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 4

# LAYOUT
# The layout scripts in flow/ are plain OpenROAD Tcl, run by the layout tool.
PNR = $(LAYPNR) -exit -no_splash -threads $(THREADS)

empty :=
space := $(empty) $(empty)
comma := ,

# LIBRARIES
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(ASAP7_LIB_DIR)/fakeram7_256x256.lib

# SYNTHESIS
# The netlist is built at the functional clocks of constraints/func.sdc. The stages folder guides
# the equivalence check of this netlist.
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_EFFORT ?= medium

$(SYNTH_NETLIST): $(RTL) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk design.json
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_PERIOD= SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT="$(SYNTH_VT)" ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR).log

# CELLS BY UNIT
# The same synthesis with the units below the top kept as modules, counted unit by unit into
# doc/unit_cells.rst beside the flat netlist's cells that carry a unit prefix.
SYNTH_UNITS_DIR = build/synth_units

synth-units: $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_UNITS_DIR)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_PERIOD= SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT="$(SYNTH_VT)" ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$(SYNTH_UNITS_DIR)/$(TOP).v SYNTH_STAGES= SYNTH_REPORTS=$(SYNTH_UNITS_DIR)/reports \
	$(GATESYN) tools/synth_units.tcl > $(SYNTH_UNITS_DIR).log 2>&1
	python3 tools/unit_cells.py $(SYNTH_UNITS_DIR)/reports/units.txt $(SYNTH_UNITS_DIR)/$(TOP).v \
		$(SYNTH_NETLIST) doc/unit_cells.rst

# A module that belongs to no unit must stop the table.
synth-units-cases:
	mkdir -p build
	! python3 tools/unit_cells.py tools/unit_cells_bad.txt $(SYNTH_NETLIST) $(SYNTH_NETLIST) \
		build/unit_cells_bad.rst 2> build/unit_cells_bad.log
	grep 'belongs to no unit' build/unit_cells_bad.log

.PHONY: synth-units synth-units-cases

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so each rule runs in the
# real build folder with its inputs one level down. The synthesis stages serve as hints for the
# placed netlist too, whose registers keep their names. The placed netlist is compared in functional
# mode (scan_en and test_mode held low), with scan_out taken off both sides: the RTL ties it low and
# the chains drive it in the netlist.
EQCHECK_CLOCKS = core_clk, sample_clk, ring_clk, test_clk

# eqcheck_job(folder, constants)
define eqcheck_job
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQCHECK_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(2)}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -5 run.log; exit 1)
	grep -m1 'Verdict' $(1)/run.log
endef

EQCHECK_DIR = $(realpath build)/eqcheck

equivalence-synth: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/inputs
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/inputs/stages
	$(GATESYN) ref --top $(TOP) $(foreach p,$(PARAMETERS),-G $(p)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--findings $(EQCHECK_DIR)/inputs/findings.txt -o $(EQCHECK_DIR)/inputs/reference.v $(RTL)
	$(call eqcheck_job,$(EQCHECK_DIR),scan_en: 0)

EQCHECK_PLACED_DIR = $(realpath build)/eqcheck_placed

equivalence-placed: $(FLOW_BUILD)/placed.v $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_PLACED_DIR)
	mkdir -p $(EQCHECK_PLACED_DIR)/inputs
	python3 scripts/drop_output.py $(FLOW_BUILD)/placed.v scan_out $(EQCHECK_PLACED_DIR)/inputs/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_PLACED_DIR)/inputs/stages
	$(GATESYN) ref --top $(TOP) $(foreach p,$(PARAMETERS),-G $(p)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out \
		--findings $(EQCHECK_PLACED_DIR)/inputs/findings.txt -o $(EQCHECK_PLACED_DIR)/inputs/reference.v $(RTL)
	$(call eqcheck_job,$(EQCHECK_PLACED_DIR),scan_en: 0$(comma) test_mode: 0)

.PHONY: equivalence-synth equivalence-placed

# SYNTHESIS OF THE PATCHED RTL
# A metal-only change's netlist comes from the same script and settings, run on the patched copy of
# the RTL.
ECO_SYNTH_DIR = build/eco_synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(wildcard constraints/*) tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_PARAMETERS="$(PARAMETERS)" \
	SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_PERIOD= SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT="$(SYNTH_VT)" ASAP7_LIB_DIR=$(ASAP7_LIB_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR).log 2>&1 || (tail -20 $(ECO_SYNTH_DIR).log; exit 1)

# A metal-only change's routed netlist against the patched RTL, as for the placed netlist.
EQCHECK_PATCH_DIR = $(realpath build)/eqcheck_patch

equivalence-patch: $(METAL_BUILD)/final.v $(ECO_SYNTH_NETLIST)
	rm -rf $(EQCHECK_PATCH_DIR)
	mkdir -p $(EQCHECK_PATCH_DIR)/inputs
	python3 scripts/drop_output.py $(METAL_BUILD)/final.v scan_out $(EQCHECK_PATCH_DIR)/inputs/netlist.v
	cp -r $(ECO_SYNTH_DIR)/stages $(EQCHECK_PATCH_DIR)/inputs/stages
	$(GATESYN) ref --top $(TOP) $(foreach p,$(PARAMETERS),-G $(p)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
		--remove-port scan_out \
		--findings $(EQCHECK_PATCH_DIR)/inputs/findings.txt -o $(EQCHECK_PATCH_DIR)/inputs/reference.v $(ECO_RTL)
	$(call eqcheck_job,$(EQCHECK_PATCH_DIR),scan_en: 0$(comma) test_mode: 0)

.PHONY: equivalence-patch
