# Layout with laypnr

LAYOUT_DIR := build/layout
LAYOUT_SETUP := flow/load.tcl constraints/func.sdc constraints/shift.sdc flow/longlife.tcl flow/supplies.tcl \
  tools/pnr_steps.tcl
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

# Clock tree, routing, final layout and ECO with laypnr
#
# Each stage reads the DEF of the one before. The clock checks read the final
# layout and its parasitics in laypnr, one corner and mode a session, and
# fail where a limit of the specification is missed.

LAYOUT_PIN ?= taskset -c 0-3
CTS_INPUTS := $(LAYOUT_DIR)/3_place.def $(LAYOUT_SETUP) flow/cts.tcl flow/clock_trunk.tcl
ROUTE_INPUTS := $(LAYOUT_DIR)/4_cts.def $(LAYOUT_SETUP) flow/route.tcl flow/trunk_repair.tcl tools/route_steps.tcl
FINISH_INPUTS := $(LAYOUT_DIR)/5_route.def $(LAYOUT_SETUP) flow/finish.tcl
ECO_INPUTS := $(LAYOUT_DIR)/6_final.def $(LAYOUT_SETUP) flow/eco.tcl flow/eco_trunk.tcl flow/trunk_repair.tcl \
  flow/restore_trunk.py flow/eco_restore.tcl flow/eco_nets.tcl tools/route_steps.tcl tools/eco_steps.tcl
ECO_VIEWS := $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/sestri_bf.v $(LAYOUT_DIR)/sestri_bf.lef \
  $(LAYOUT_DIR)/sestri_bf.sdc $(LAYOUT_DIR)/sestri_bf.spef
CLOCK_CHECK := $(LAYOUT_PIN) laypnr -exit -no_splash -threads 4
CLOCK_CORNERS := slow typical fast
CLOCK_MODES := func shift

$(LAYOUT_DIR)/4_cts.sum: $(CTS_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/5_route.sum: $(ROUTE_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/6_final.sum: $(FINISH_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/7_eco.sum: $(ECO_INPUTS) FORCE
	$(update_sum)

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.sum
	@rm -f $@
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/4_cts.log flow/cts.tcl

$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.sum
	@rm -f $@
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/5_route.log flow/route.tcl

$(LAYOUT_DIR)/6_final.def: $(LAYOUT_DIR)/6_final.sum
	@rm -f $@
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/6_final.log flow/finish.tcl

$(ECO_VIEWS) &: $(LAYOUT_DIR)/7_eco.sum
	@rm -f $(ECO_VIEWS)
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/7_eco.log flow/eco.tcl
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/7_eco_trunk.log flow/eco_trunk.tcl
	python3 flow/restore_trunk.py $(LAYOUT_DIR)/7_eco_trunk.def $(LAYOUT_DIR)/6_final.def \
	  $(LAYOUT_DIR)/7_eco_trunk_missing.txt $(LAYOUT_DIR)/7_eco_restored.def $(LAYOUT_DIR)/7_eco_restored.txt
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/7_eco_restore.log flow/eco_restore.tcl
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/7_eco_nets.log flow/eco_nets.tcl

# Timing models, one corner a session
$(LAYOUT_DIR)/sestri_bf_%.lib: $(LAYOUT_DIR)/7_eco.def $(LAYOUT_DIR)/sestri_bf.spef flow/views.tcl
	VIEW_CORNER=$* $(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/views_$*.log flow/views.tcl

# Scan shift constraints beside the functional ones that the ECO stage writes
$(LAYOUT_DIR)/sestri_bf_shift.sdc: $(LAYOUT_DIR)/7_eco.def flow/shift_constraints.tcl $(LAYOUT_SETUP)
	$(LAYOUT_PIN) laypnr -exit -no_splash -log $(LAYOUT_DIR)/views_shift_sdc.log flow/shift_constraints.tcl

# Drop-check feed points of the sign-off configuration, from the routed layout's straps
# The file is committed, so run this after any change of the power grid.
power-sources: $(LAYOUT_DIR)/6_final.def flow/power_sources.tcl
	$(LAYOUT_PIN) laypnr -exit -no_splash flow/power_sources.tcl

# Stream out the layout after the ECO with the kit's cell layouts
$(LAYOUT_DIR)/sestri_bf.gds: $(LAYOUT_DIR)/7_eco.def flow/merge_gds.py
	@rm -f $@
	klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/merge_gds.py

.PHONY: cts route final eco gds views power-sources clock-checks clock-trunks clock-trunks-fault clock-slew clock-latency
cts: $(LAYOUT_DIR)/4_cts.def
route: $(LAYOUT_DIR)/5_route.def
final: $(LAYOUT_DIR)/6_final.def
eco: $(LAYOUT_DIR)/7_eco.def
gds: $(LAYOUT_DIR)/sestri_bf.gds
views: $(LAYOUT_DIR)/sestri_bf_slow.lib $(LAYOUT_DIR)/sestri_bf_fast.lib $(LAYOUT_DIR)/sestri_bf_shift.sdc

# Leave the layout out of the prerequisites, so that a missing one fails the check and does not start the flow
clock-checks: clock-trunks clock-slew clock-latency

clock-trunks:
	$(CLOCK_CHECK) tests/clock/trunks.tcl

# Show that the trunk check fails on a layout with a via landing inside the trunk rule's spacing
clock-trunks-fault:
	@mkdir -p build/clock
	FAULT_LAYOUT=build/clock/trunk_fault.def $(CLOCK_CHECK) tests/clock/trunk_fault.tcl
	! CLOCK_LAYOUT=build/clock/trunk_fault.def $(CLOCK_CHECK) tests/clock/trunks.tcl > build/clock/trunk_fault.log
	grep "gap 0.240 um to net trunk_check_fault" build/clock/trunk_fault.log

clock-slew:
	@failed=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  CLOCK_CORNER=$$corner CLOCK_MODE=$$mode $(CLOCK_CHECK) tests/clock/slew.tcl || failed=1; \
	done; done; exit $$failed

clock-latency:
	CLOCK_CORNER=slow CLOCK_MODE=func $(CLOCK_CHECK) tests/clock/latency.tcl
