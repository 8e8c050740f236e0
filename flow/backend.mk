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

.PHONY: cts route final views eco clock-report vt-share layout-openings occ-gating occ-gating-ss occ-gating-ff \
	scan-en-timing scan-en-timing-ss scan-en-timing-ff scan-en-timing-case backend-checks backend-check-cases \
	worst-paths worst-paths-cases sram-port-paths sram-port-paths-case sram-port-paths-func \
	sram-port-paths-capture sram-port-paths-shift spare-cells spare-cells-placed spare-cells-cases

cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
VIEW_MODES = func shift capture
VIEW_CORNERS = ss ff
LIBERTY_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib))
views: $(FLOW_BUILD)/views/$(TOP).lef $(addprefix $(FLOW_BUILD)/views/,$(LIBERTY_VIEWS))
eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds \
	$(ECO_BUILD)/views/$(TOP).lef $(addprefix $(ECO_BUILD)/views/,$(LIBERTY_VIEWS))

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

# view_rule(mode, corner)
define view_rule
%/views/$(TOP)_$(1)_$(2).lib: %/final_$(2).spef flow/views.tcl $(wildcard constraints/*)
	mkdir -p $$*/views
	FLOW_BUILD=$$* FLOW_VIEW=$(2) FLOW_VIEW_MODE=$(1) $$(call run_stage,flow/views.tcl,$$*/views/$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

# OWN CHECKS
# Clock skew and insertion at SS on the routed layout, the SLVT share and the checks at the OCC gates
# in capture. CHECK_BUILD names the layout that they read, so that pointing them at the ECO's copy
# never matches the flow's stage rules there.
CHECK_BUILD ?= $(FLOW_BUILD)

# The FF session reports the clock roots alone, for their delay at the fast corner.
clock-report: $(CHECK_BUILD)/final.def $(CHECK_BUILD)/final_ss.spef $(CHECK_BUILD)/final_ff.spef
	CLOCK_REPORT_DEF=$(CHECK_BUILD)/final.def CLOCK_REPORT_SPEF=$(CHECK_BUILD)/final_ss.spef \
	CLOCK_REPORT_SDC=$(FLOW_SDC) $(TIMER) scripts/clock_report.tcl | tee $(CHECK_BUILD)/clock_report.log
	CLOCK_REPORT_DEF=$(CHECK_BUILD)/final.def CLOCK_REPORT_SPEF=$(CHECK_BUILD)/final_ff.spef CLOCK_REPORT_CORNER=ff \
	CLOCK_REPORT_SDC=$(FLOW_SDC) $(TIMER) scripts/clock_report.tcl | tee $(CHECK_BUILD)/clock_report_ff.log

vt-share: $(CHECK_BUILD)/final.def
	python3 scripts/vt_share.py $< | tee $(CHECK_BUILD)/vt_share.log

# Every spare group complete, and every function cell within 30 um of a group's centre. It reads any
# DEF, so CI runs it on the placed layout too.
spare-cells: $(CHECK_BUILD)/final.def
	python3 scripts/spare_cells.py $< $(GDS_LEFS) | tee $(CHECK_BUILD)/spare_cells.log

spare-cells-placed: $(FLOW_BUILD)/placed.def
	python3 scripts/spare_cells.py $< $(GDS_LEFS) | tee $(FLOW_BUILD)/spare_cells.log

# The check must fail on a small layout with one group removed, one group short of its XOR, a
# revision tie pair split apart and a revision bit whose ties both drive nothing, as a bit folded
# into the read logic would leave them.
spare-cells-cases:
	mkdir -p build
	python3 scripts/spare_cells.py tests/cases/spare_cells_bad.def $(GDS_LEFS) \
		> build/spare_cells_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^spare_cells: FAIL 4 faults; 3 groups' build/spare_cells_bad.log
	grep -q 'gen_revision\[0\].u_revision_bit: 0 of its ties drive a load, 1 must$$' build/spare_cells_bad.log
	grep -q 'group spare_1 lacks xor2$$' build/spare_cells_bad.log
	grep -q 'u_far is 53.1 um from the nearest group spare_2, over 30 um$$' build/spare_cells_bad.log
	grep -q 'gen_revision\[1\].u_revision_bit.u_tie_high and u_tie_low are 12.0 um apart' build/spare_cells_bad.log

# Nothing drawn in the keep-out below M5, nor on M5 to M7 in the sensor's window and corridor.
layout-openings: $(CHECK_BUILD)/final.gds $(CHECK_BUILD)/final.def
	$(KLAYOUT) -zz -r scripts/layout_openings.py -rd gds=$(CHECK_BUILD)/final.gds \
		-rd def_file=$(CHECK_BUILD)/final.def -rd top=$(TOP) | tee $(CHECK_BUILD)/layout_openings.log

# Every timing check at each OCC's clock gate, select latch and mux and at the ring mux, in capture at
# SS and FF, each corner in a session of its own: the timed ones with their slack, the others with
# the constant that disables them. The timer's paths to the gates' enables go to occ_gating_CORNER.rpt.
# It reads the DEF, as the clock report does: the layout tool writes its database in a newer schema
# than the timer reads.
OCC_GATING_SDC ?= constraints/capture.sdc

occ-gating: occ-gating-ss occ-gating-ff

occ-gating-ss occ-gating-ff: occ-gating-%: $(CHECK_BUILD)/final.def $(CHECK_BUILD)/final_%.spef
	OCC_GATING_DEF=$(CHECK_BUILD)/final.def OCC_GATING_SPEF=$(CHECK_BUILD)/final_$*.spef OCC_GATING_CORNER=$* \
	OCC_GATING_SDC=$(OCC_GATING_SDC) OCC_GATING_REPORT=$(CHECK_BUILD)/occ_gating_$*.rpt \
	$(TIMER) scripts/occ_gating.tcl | tee $(CHECK_BUILD)/occ_gating_$*.log

# scan_en from its port to each OCC select latch and to every scan flop's SE pin, setup and hold,
# in shift with scan_en free and the latch outputs still held (constraints/scan_en.tcl); then, with
# the latch outputs freed (constraints/occ_select.tcl), each select latch through its AND to its
# clock mux's select pins against test_clk at the mux. At SS and FF, each corner in a session of its
# own. The paths go to scan_en_timing_CORNER.rpt.
scan-en-timing: scan-en-timing-ss scan-en-timing-ff

scan-en-timing-ss scan-en-timing-ff: scan-en-timing-%: $(CHECK_BUILD)/final.def $(CHECK_BUILD)/final_%.spef \
		constraints/scan_en.tcl constraints/occ_select.tcl
	HANDOFF_DEF=$(CHECK_BUILD)/final.def HANDOFF_SPEF=$(CHECK_BUILD)/final_$*.spef SCAN_EN_CORNER=$* \
	SCAN_EN_SESSION=$(CHECK_BUILD)/scan_en_timing_$* SCAN_EN_REPORT=$(CHECK_BUILD)/scan_en_timing_$*.rpt \
	$(TIMER) scripts/scan_en_timing.tcl | tee $(CHECK_BUILD)/scan_en_timing_$*.log

# The check must fail on a small netlist with one select latch and a scan_en that arrives too late
# for setup, at the latch and at the mux select, and too early for hold. It needs no layout, so it
# runs with the other bad inputs.
scan-en-timing-case:
	HANDOFF_NETLIST=tests/cases/scan_en_bad.v HANDOFF_TOP=scan_en_bad SCAN_EN_CORNER=SS \
		SCAN_EN_SDC=tests/cases/scan_en_bad.sdc SCAN_EN_SESSION=build/scan_en_bad \
		$(TIMER) scripts/scan_en_timing.tcl > build/scan_en_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'scan_en_timing: FAIL found 1 select latches' build/scan_en_bad.log
	grep -q 'scan_en_timing: FAIL u_first/SE setup: slack -' build/scan_en_bad.log
	grep -q 'scan_en_timing: FAIL u_first/SE hold: slack -' build/scan_en_bad.log
	grep -q 'scan_en_timing: FAIL u_core_occ.u_mux.u_mux/B2 setup: slack -' build/scan_en_bad.log
	grep -q 'scan_en_timing: FAIL u_core_occ.u_mux.u_mux/A2 setup: slack -' build/scan_en_bad.log

# No timed path from an input port to an SRAM pin, nor from an SRAM pin to an output port, in each mode
# at SS on the routed netlist, each mode in a session of its own. The SRAMs have only a typical view,
# so a port arc of the hand-off Liberty through one would rest on an estimate. The paths that it
# finds go to sram_port_paths_MODE.rpt.
SRAM_PATHS_MODES = func capture shift

sram-port-paths: $(SRAM_PATHS_MODES:%=sram-port-paths-%)

$(SRAM_PATHS_MODES:%=sram-port-paths-%): sram-port-paths-%: $(CHECK_BUILD)/final.v
	HANDOFF_NETLIST=$(CHECK_BUILD)/final.v SRAM_PATHS_SDC=constraints/$*.sdc \
		SRAM_PATHS_SESSION=$(CHECK_BUILD)/sram_port_paths_$* SRAM_PATHS_REPORT=$(CHECK_BUILD)/sram_port_paths_$*.rpt \
		$(TIMER) scripts/sram_port_paths.tcl | tee $(CHECK_BUILD)/sram_port_paths_$*.log

# The check must fail on a small netlist with one SRAM whose address comes from input ports and whose
# read data drives an output port.
sram-port-paths-case:
	HANDOFF_NETLIST=tests/cases/sram_port_bad.v HANDOFF_TOP=sram_port_bad SRAM_PATHS_EXPECTED=1 \
		SRAM_PATHS_SDC=tests/cases/sram_port_bad.sdc SRAM_PATHS_SESSION=build/sram_port_bad \
		$(TIMER) scripts/sram_port_paths.tcl > build/sram_port_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'sram_port_paths: FAIL SRAM pin to output port clk -> u_sram/rd_out\[0\] -> q$$' build/sram_port_bad.log
	grep -q 'sram_port_paths: FAIL input port to SRAM pin addr\[7\] -> u_sram/addr_in\[7\]$$' build/sram_port_bad.log
	test $$(grep -c 'sram_port_paths: FAIL ' build/sram_port_bad.log) -eq 9

backend-checks: clock-report vt-share layout-openings occ-gating scan-en-timing sram-port-paths

# WORST PATHS
# Each mode's worst setup path at SS and worst hold path at FF from a finished sign-off run, with a
# breakdown of the worst of each from the project's own timer session on the run's layout, as an RST
# excerpt for the run record. Neither folder is a prerequisite, so that pointing them at another
# build's run never wakes the layout stages' rules there.
WORST_PATHS_RUN ?= build/signoff/$(TOP)
WORST_PATHS_LAYOUT ?= $(ECO_BUILD)
WORST_PATHS_WORK ?= build/worst_paths
WORST_PATHS_RST ?= build/worst_paths.rst

worst_paths_session = WORST_PATHS_CHOICE=$(WORST_PATHS_WORK)/$(1).path WORST_PATHS_OUT=$(WORST_PATHS_WORK)/$(1).rpt \
	WORST_PATHS_LAYOUT=$(WORST_PATHS_LAYOUT) HANDOFF_SESSION=$(WORST_PATHS_WORK)/$(1) $(TIMER) scripts/worst_paths.tcl \
	> $(WORST_PATHS_WORK)/$(1).log 2>&1 || (tail -20 $(WORST_PATHS_WORK)/$(1).log; exit 1)

worst-paths:
	rm -f $(WORST_PATHS_WORK)/setup.rpt $(WORST_PATHS_WORK)/hold.rpt
	python3 scripts/worst_paths.py select $(WORST_PATHS_RUN) $(WORST_PATHS_WORK)
	$(call worst_paths_session,setup)
	$(call worst_paths_session,hold)
	python3 scripts/worst_paths.py write $(WORST_PATHS_RUN) $(WORST_PATHS_WORK) $(WORST_PATHS_RST)

# The generator must stop on a run folder without report.json, on a report.json that lacks a mode's
# slack item, and on a setup report cut off inside the worst path. It reads no layout.
worst-paths-cases:
	mkdir -p build/worst_paths_cases
	python3 scripts/worst_paths.py select tests/cases build/worst_paths_cases \
		> build/worst_paths_cases/missing.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^worst_paths: FAIL tests/cases/report.json is missing' build/worst_paths_cases/missing.log
	python3 scripts/worst_paths.py select tests/cases/worst_paths_bad build/worst_paths_cases \
		> build/worst_paths_cases/item.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^worst_paths: FAIL .*report.json has no slack item hold/func/FF' build/worst_paths_cases/item.log
	python3 scripts/worst_paths.py select tests/cases/worst_paths_cut build/worst_paths_cases \
		> build/worst_paths_cases/cut.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^worst_paths: FAIL .*setup.rpt holds no path from u_precoder' build/worst_paths_cases/cut.log

# SDF at SS of the routed layout, for the OCC simulation of its OCC cells. The timer cannot open the
# layout tool's route.odb, so it reads final.def, which flow/final.tcl writes from it.
$(CHECK_BUILD)/final_ss.sdf: $(CHECK_BUILD)/final.def $(CHECK_BUILD)/final_ss.spef scripts/occ_sdf.tcl
	OCC_SDF_DEF=$(CHECK_BUILD)/final.def OCC_SDF_SPEF=$(CHECK_BUILD)/final_ss.spef OCC_SDF_OUT=$@ \
		$(TIMER) scripts/occ_sdf.tcl > $(CHECK_BUILD)/final_ss_sdf.log 2>&1 || (tail -20 $(CHECK_BUILD)/final_ss_sdf.log; exit 1)

# The own checks must fail on their small bad inputs.
backend-check-cases: worst-paths-cases scan-en-timing-case sram-port-paths-case spare-cells-cases
	CLOCK_REPORT_NETLIST=tests/cases/clock_report_bad.v CLOCK_REPORT_TOP=clock_report_bad \
		CLOCK_REPORT_SDC=tests/cases/clock_report_bad.sdc CLOCK_REPORT_CLOCKS=core_clk \
		$(TIMER) scripts/clock_report.tcl > build/clock_report_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'clock_report: FAIL core_clk: skew' build/clock_report_bad.log
	CLOCK_REPORT_NETLIST=tests/cases/clock_report_bad_root.v CLOCK_REPORT_TOP=clock_report_bad_root \
		CLOCK_REPORT_SDC=tests/cases/clock_report_bad.sdc CLOCK_REPORT_CLOCKS=core_clk \
		$(TIMER) scripts/clock_report.tcl > build/clock_report_bad_root.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'clock_report: FAIL core_clk: wire15601 (HB1xp67_ASAP7_75t_R) on the root is not a clock-tree buffer' \
		build/clock_report_bad_root.log
	grep -q 'clock_report: FAIL core_clk: slew 86.2 ps at u_icg/CLK over 50.0' build/clock_report_bad_root.log
	OCC_GATING_NETLIST=tests/cases/occ_gating_bad.v OCC_GATING_TOP=occ_gating_bad OCC_GATING_CORNER=SS \
		OCC_GATING_SDC=tests/cases/occ_gating_bad.sdc OCC_GATING_OCCS=u_core_occ \
		$(TIMER) scripts/occ_gating.tcl > build/occ_gating_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'occ_gating: FAIL u_core_occ u_core_occ.u_gate.u_icg/ENA setup core_clk: slack -' build/occ_gating_bad.log
	OCC_GATING_NETLIST=tests/cases/occ_gating_bad.v OCC_GATING_TOP=occ_gating_bad OCC_GATING_CORNER=SS \
		OCC_GATING_SDC=tests/cases/occ_gating_bad.sdc OCC_GATING_OCCS="u_sample_occ u_spare_occ" \
		$(TIMER) scripts/occ_gating.tcl > build/occ_gating_missing.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'occ_gating: FAIL u_sample_occ u_sample_occ.u_gate.u_icg/ENA setup: no timed check' build/occ_gating_missing.log
	grep -q 'occ_gating: FAIL u_spare_occ.u_gate: found 0 clock gate cells' build/occ_gating_missing.log
	python3 scripts/vt_share.py tests/cases/vt_share_bad.def > build/vt_share_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'vt_share: FAIL SLVT' build/vt_share_bad.log
	python3 scripts/lef_keepout.py check tests/cases/lef_keepout_bad.lef tests/cases/lef_keepout_bad.def \
		> build/lef_keepout_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'lef_keepout: FAIL 3 obstructions over the keep-out or the sensor access' build/lef_keepout_bad.log
	$(KLAYOUT) -zz -r tests/cases/layout_openings_bad.py -rd output=build/layout_openings_bad.gds
	$(KLAYOUT) -zz -r scripts/layout_openings.py -rd gds=build/layout_openings_bad.gds \
		-rd def_file=tests/cases/lef_keepout_bad.def -rd top=lef_keepout_bad \
		> build/layout_openings_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q 'layout_openings: FAIL 2 blockages hold drawn shapes' build/layout_openings_bad.log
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

# PINS AND SRAM PLACES
# Release 2.0 must keep release 1.2's ports, pin shapes, pin order, outline and SRAM places, so that the
# top can take its LEF in place of release 1.2's. PIN_TABLE holds them, written from the floorplan DEF of
# release 1.2 (commit 8ebac62, whose floorplan is release 1.1's). To write it again, clone the repository
# at that commit into a folder of its own, create build/ there, run make floorplan in the clone, then
# make pin-table PIN_TABLE_DEF=CLONE/build/pnr/floorplan.def here. The generator refuses a DEF that
# is not in a clean clone at PIN_TABLE_COMMIT.
PIN_TABLE = signoff/release-1.2-pins.csv
PIN_TABLE_COMMIT = 8ebac62

.PHONY: pin-table pin-check pin-check-case

pin-table:
	test -n "$(PIN_TABLE_DEF)" || { echo "pin-table: set PIN_TABLE_DEF to release 1.2's floorplan DEF"; exit 1; }
	python3 scripts/pin_table.py write $(PIN_TABLE_DEF) $(PIN_TABLE_COMMIT) $(PIN_TABLE)

# The hand-off LEF (or the LEF view, in make signoff) against the table, with the SRAM places and die area from the layout's DEF. Both
# files are named only in the recipe, so that the check never wakes the layout stages' rules.
PIN_CHECK_LEF ?= $(HANDOFF_DIR)/$(TOP).lef

pin-check:
	python3 scripts/pin_table.py check $(PIN_TABLE) $(PIN_CHECK_LEF) $(CHECK_BUILD)/final.def \
		| tee $(CHECK_BUILD)/pin_check.log

# The check must fail on release 1.2's floorplan abstract with desc_tdata[0] one M4 track (48 nm) up,
# and on a DEF with u_grid.u_side_a_layer1.u_macro turned from N to FN. It needs no layout.
pin-check-case:
	mkdir -p build
	python3 scripts/pin_table.py check $(PIN_TABLE) tests/cases/pin_table_bad.lef tests/cases/pin_table_bad.def \
		> build/pin_table_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q \
		'^pin_table: FAIL pin desc_tdata\[0\] M4 0.000 183.552 0.084 183.576 in the table, M4 0.000 183.600 0.084 183.624 in the LEF$$' \
		build/pin_table_bad.log
	grep -q '^pin_table: FAIL SRAM u_grid.u_side_a_layer1.u_macro at 55.410 2.160 N in the table, 55.410 2.160 FN in ' \
		build/pin_table_bad.log
	grep -q '^pin_table: FAIL 2 differences ' build/pin_table_bad.log
