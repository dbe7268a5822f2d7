# Layout with laypnr

LAYOUT_DIR := build/layout
LAYOUT_SETUP := flow/load.tcl constraints/func.sdc flow/longlife.tcl
FLOORPLAN_INPUTS := build/synth/sestri_bf.v $(LAYOUT_SETUP) flow/floorplan.tcl flow/units.tcl \
  flow/macros.tcl flow/pins.tcl flow/regions.tcl flow/scan.tcl flow/grid.tcl
PLACE_GLOBAL_INPUTS := $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_SETUP) flow/place.tcl flow/scan.tcl
PLACE_INPUTS := $(LAYOUT_DIR)/2_place_global.def $(LAYOUT_SETUP) flow/place.tcl
REPORT_INPUTS := $(LAYOUT_DIR)/3_place.def $(LAYOUT_SETUP) flow/report.tcl

# Rewrite a stage's sum only when the content of its inputs changes, so that
# the stage reruns on a changed input and not on a newer date alone
define update_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(LAYOUT_DIR)/1_floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/2_place_global.sum: $(PLACE_GLOBAL_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/3_place.sum: $(PLACE_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/3_place_report.sum: $(REPORT_INPUTS) FORCE
	$(update_sum)

# Stages, each from the DEF of the one before
$(LAYOUT_DIR)/1_floorplan.def: $(LAYOUT_DIR)/1_floorplan.sum
	@rm -f $@
	laypnr -exit -no_splash -log $(LAYOUT_DIR)/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/2_place_global.def: $(LAYOUT_DIR)/2_place_global.sum
	@rm -f $@
	PLACE_STEP=global laypnr -exit -no_splash -log $(LAYOUT_DIR)/2_place_global.log flow/place.tcl

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.sum
	@rm -f $@
	PLACE_STEP=detailed laypnr -exit -no_splash -log $(LAYOUT_DIR)/3_place.log flow/place.tcl

$(LAYOUT_DIR)/3_place.rpt: $(LAYOUT_DIR)/3_place_report.sum
	@rm -f $@
	laypnr -exit -no_splash -log $(LAYOUT_DIR)/3_place_report.log flow/report.tcl

.PHONY: floorplan place layout-report
floorplan: $(LAYOUT_DIR)/1_floorplan.def
place: $(LAYOUT_DIR)/3_place.def
layout-report: $(LAYOUT_DIR)/3_place.rpt
