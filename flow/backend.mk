# BACK END
# Clock tree, routing and hand-off views follow placement in $(FLOW_BUILD).
# The ECO stage works on a copy in $(ECO_BUILD) and ends with the same final
# files there.
TIMER ?= openroad -exit -no_splash -threads 4
KLAYOUT ?= klayout
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_SPEF_DIR ?= build/signoff/$(TOP)/parasitics

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_VTS = R L SL
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(KIT_VTS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_DIR)/lef/fakeram7_256x256.lef
GDS_CELLS = $(foreach vt,$(KIT_VTS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The kit ships no layout for its SRAM models, so their cells stay empty.
GDS_ALLOW_EMPTY = fakeram.*
PIN_DATATYPES = 16:20

# Runs a layout script with its log in the stage's folder, and shows the end of the log if it fails.
define run_stage
$(PNR) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef

.PHONY: cts route final views eco clock-report vt-share backend-checks backend-check-cases

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
views: $(FLOW_BUILD)/views/$(TOP).lef $(FLOW_BUILD)/views/$(TOP)_ss.lib $(FLOW_BUILD)/views/$(TOP)_ff.lib
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds \
	$(ECO_BUILD)/views/$(TOP).lef $(ECO_BUILD)/views/$(TOP)_ss.lib $(ECO_BUILD)/views/$(TOP)_ff.lib

# STAGES
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/placed.def flow/cts.tcl $(FLOW_SCRIPTS) $(wildcard constraints/*)
	$(call run_stage,flow/cts.tcl,$(FLOW_BUILD)/cts.log)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_SCRIPTS)
	$(call run_stage,flow/route.tcl,$(FLOW_BUILD)/route.log)

# The flow repairs hold in functional mode only. In scan shift every flop runs on test_clk, so
# paths between the functional domains (the synchronizers' first stages among them) get hold
# checks of their own, which this stage repairs with the shift constraints.
ECO_SDC ?= constraints/shift.sdc

$(ECO_BUILD)/route.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/final.def flow/eco.tcl $(FLOW_SCRIPTS) $(ECO_SDC)
	mkdir -p $(ECO_BUILD)
	ECO_BUILD=$(ECO_BUILD) ECO_SPEF_DIR=$(ECO_SPEF_DIR) FLOW_SDC=$(ECO_SDC) $(call run_stage,flow/eco.tcl,$(ECO_BUILD)/eco.log)

# FINAL FILES
# The same rules finish the main build and the ECO's copy.
.PRECIOUS: %/route.odb %/final.def %/final.v %/final_ss.spef %/final_ff.spef
%/final.def %/final.v %/final_ss.spef %/final_ff.spef: %/route.odb flow/final.tcl $(FLOW_SCRIPTS)
	FLOW_BUILD=$* $(call run_stage,flow/final.tcl,$*/final.log)

%/final.gds: %/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -rd def_file=$< -rd "lef_files=$(GDS_LEFS)" -rd "gds_files=$(GDS_CELLS)" \
		-rd technology=$(KIT_DIR)/KLayout/asap7.lyt -rd top=$(TOP) -rd output=$@ \
		-rd "allow_empty=$(GDS_ALLOW_EMPTY)" -rd pin_datatypes=$(PIN_DATATYPES) \
		-r flow/merge_gds.py > $*/gds.log 2>&1 || (tail -20 $*/gds.log; exit 1)

# Each view is written in a session of its own.
%/views/$(TOP).lef: %/route.odb flow/views.tcl
	mkdir -p $*/views
	FLOW_BUILD=$* FLOW_VIEW=lef $(call run_stage,flow/views.tcl,$*/views/lef.log)

%/views/$(TOP)_ss.lib: %/final_ss.spef flow/views.tcl
	mkdir -p $*/views
	FLOW_BUILD=$* FLOW_VIEW=ss $(call run_stage,flow/views.tcl,$*/views/ss.log)

%/views/$(TOP)_ff.lib: %/final_ff.spef flow/views.tcl
	mkdir -p $*/views
	FLOW_BUILD=$* FLOW_VIEW=ff $(call run_stage,flow/views.tcl,$*/views/ff.log)

# OWN CHECKS
# Clock skew and insertion at SS on the routed layout, and the SLVT share. CHECK_BUILD names the
# layout that they read, so that pointing them at the ECO's copy never matches the flow's stage
# rules there.
CHECK_BUILD ?= $(FLOW_BUILD)

clock-report: $(CHECK_BUILD)/final.def $(CHECK_BUILD)/final_ss.spef
	CLOCK_REPORT_DEF=$(CHECK_BUILD)/final.def CLOCK_REPORT_SPEF=$(CHECK_BUILD)/final_ss.spef \
	CLOCK_REPORT_SDC=$(FLOW_SDC) $(TIMER) scripts/clock_report.tcl | tee $(CHECK_BUILD)/clock_report.log

vt-share: $(CHECK_BUILD)/final.def
	python3 scripts/vt_share.py $< | tee $(CHECK_BUILD)/vt_share.log

backend-checks: clock-report vt-share

# The own checks must fail on their small bad inputs.
backend-check-cases:
	CLOCK_REPORT_NETLIST=tests/cases/clock_report_bad.v CLOCK_REPORT_TOP=clock_report_bad \
		CLOCK_REPORT_SDC=tests/cases/clock_report_bad.sdc CLOCK_REPORT_CLOCKS=core_clk \
		$(TIMER) scripts/clock_report.tcl > build/clock_report_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'clock_report: FAIL core_clk: skew' build/clock_report_bad.log
	python3 scripts/vt_share.py tests/cases/vt_share_bad.def > build/vt_share_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'vt_share: FAIL SLVT' build/vt_share_bad.log
	python3 scripts/lef_keepout.py check tests/cases/lef_keepout_bad.lef tests/cases/lef_keepout_bad.def \
		> build/lef_keepout_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'lef_keepout: FAIL 1 obstructions below M5' build/lef_keepout_bad.log
	mkdir -p build/handoff_read_bad
	HANDOFF_CORNER=ss HANDOFF_NETLIST=tests/cases/clock_report_bad.v HANDOFF_TOP=clock_report_bad \
		HANDOFF_SDC=tests/cases/handoff_read_bad_committed.sdc HANDOFF_SESSION=build/handoff_read_bad \
		HANDOFF_FIGURES_OUT=build/handoff_read_bad/committed.figures $(TIMER) scripts/handoff_read_check.tcl \
		> build/handoff_read_bad/committed.log 2>&1 || (tail -20 build/handoff_read_bad/committed.log; exit 1)
	HANDOFF_CORNER=ss HANDOFF_NETLIST=tests/cases/clock_report_bad.v HANDOFF_TOP=clock_report_bad \
		HANDOFF_SDC=tests/cases/handoff_read_bad.sdc HANDOFF_SESSION=build/handoff_read_bad \
		HANDOFF_REFERENCE=build/handoff_read_bad/committed.figures $(TIMER) scripts/handoff_read_check.tcl \
		> build/handoff_read_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep 'handoff_read_check: FAIL handoff_read_bad.sdc: 2 unmatched, 0 errors; 6 port figures, 8 off by more than 1 ps' \
		build/handoff_read_bad.log
