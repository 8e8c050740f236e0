# LAYOUT FLOW
# PNR runs a Tcl script of OpenROAD commands and exits; the tools include
# names the program.
PNR ?= openroad -exit -no_splash -threads 4
VIEWER ?= openroad -exit -no_splash -threads 4

FLOW_BUILD ?= build/pnr
FLOW_NETLIST ?= build/synth/dunstable_ofdm.v
FLOW_SDC ?= constraints/func.sdc
export FLOW_BUILD FLOW_NETLIST FLOW_SDC

FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/sensor.tcl flow/scan.tcl \
	flow/spares.tcl signoff/release-1.2-pins.csv
PLACE_SCRIPTS := $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl flow/spares.tcl

.PHONY: floorplan place picture-placed picture-routed check-floorplan

floorplan: $(FLOW_BUILD)/floorplan.def

place: $(FLOW_BUILD)/placed.def

picture-placed: doc/layout_placed.png

picture-routed: doc/layout.png

$(FLOW_BUILD)/floorplan.def: $(FLOW_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_BUILD)
	$(PNR) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/floorplan.log; exit 1)

$(FLOW_BUILD)/placed.v: $(FLOW_BUILD)/placed.def

$(FLOW_BUILD)/placed.def: $(FLOW_BUILD)/floorplan.def $(PLACE_SCRIPTS)
	$(PNR) flow/place.tcl > $(FLOW_BUILD)/place.log 2>&1 || (tail -20 $(FLOW_BUILD)/place.log; exit 1)
	grep '^place:' $(FLOW_BUILD)/place.log

# Cells show only when drawn large, so the picture is drawn at 3000 pixels and shrunk.
doc/layout_placed.png: $(FLOW_BUILD)/placed.def flow/image.tcl
	FLOW_IMAGE_DEF=$< FLOW_IMAGE_PNG=$(FLOW_BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1
	magick $(FLOW_BUILD)/placed_full.png -resize 800x800 -colors 64 $@

# The routed picture shows the layout that sign-off reads, after the shift-mode hold-fix stage.
# The hold-fix stage's folder is named here, since backend.mk, which names it too, is read later.
PICTURE_BUILD ?= $(FLOW_BUILD)/eco

doc/layout.png: $(PICTURE_BUILD)/final.def flow/image.tcl
	FLOW_IMAGE_DEF=$< FLOW_IMAGE_PNG=$(PICTURE_BUILD)/final_full.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) flow/image.tcl > $(PICTURE_BUILD)/image_final.log 2>&1
	magick $(PICTURE_BUILD)/final_full.png -resize 640x640 -colors 64 $@

# The check must also fail on a floorplan with known faults.
check-floorplan: $(FLOW_BUILD)/placed.def
	FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DEF=tests/cases/floorplan_bad.def $(VIEWER) flow/check_floorplan.tcl \
	  > build/check_floorplan_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^FAILED floorplan check' build/check_floorplan_bad.log
	FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DEF=tests/cases/floorplan_keepout_bad.def $(VIEWER) flow/check_floorplan.tcl \
	  > build/check_floorplan_keepout_bad.log 2>&1 || status=$$?; test "$${status:-0}" -eq 1
	grep -q '^FAIL keep-out: no hard placement blockage covers it' build/check_floorplan_keepout_bad.log
	test $$(grep -c '^FAIL keep-out: no routing blockage covers it on M[1-4]$$' build/check_floorplan_keepout_bad.log) -eq 4
	FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DEF=$(FLOW_BUILD)/floorplan.def $(VIEWER) flow/check_floorplan.tcl
	FLOW_CHECK_STAGE=placed FLOW_CHECK_DEF=$(FLOW_BUILD)/placed.def $(VIEWER) flow/check_floorplan.tcl
