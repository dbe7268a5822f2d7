# Sestri-BF build

.DEFAULT_GOAL := place

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include tools/equiv.mk
include tools/power.mk

.PHONY: picture check-floorplan check-stage early bench signoff ci ci-checks ci-layout ci-placed ci-routed-stage ci-routed-equiv

# Draw the placed layout, and the routed layout from its GDS
picture: build/layout/3_place.png build/layout/sestri_bf.png
build/layout/%.png: build/layout/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -exit -no_splash flow/picture.tcl
build/layout/sestri_bf.png: build/layout/sestri_bf.gds flow/picture_gds.py
	klayout -zz -rd gds_file=$< -rd png_file=$@ -r flow/picture_gds.py

# Hold the placed design to the floorplan and scan targets
check-floorplan: build/layout/3_place.def build/synth/sestri_bf.v
	openroad -exit -no_splash flow/check_floorplan.tcl

# Hold the newest stage to legal placement, connected supplies and slack
CHECK_DEF ?= build/layout/3_place.def
check-stage:
	CHECK_DEF=$(CHECK_DEF) $(STAGE_CHECKER) flow/check_stage.tcl

# Constraints and taps on the placed design
early: build/layout/3_place.def
	signoff run signoff/sestri_bf.toml --early build/layout/3_place.def

bench:
	signoff run signoff/sestri_bf.toml --only bench

# Rebuild everything to GDS and run the sign-off command and the project's own checks
# Every check runs even after one fails, and the target fails if any did.
# The sign-off command runs last and alone, on SIGNOFF_JOBS cores: at its
# default parallelism it ran out of the machine's 47 GB of memory.
SIGNOFF_JOBS ?= 2
signoff:
	$(MAKE) synth place layout-report cts route final eco gds views
	@failed=0; \
	$(MAKE) clock-checks || failed=1; \
	$(MAKE) scan-shift SCAN_LAYOUT=build/layout/7_eco.def || failed=1; \
	$(MAKE) reset-x || failed=1; \
	$(MAKE) power POWER_NETLIST=build/layout/sestri_bf.v || failed=1; \
	$(MAKE) equiv EQUIV_DEF=build/layout/7_eco.def || failed=1; \
	signoff run signoff/sestri_bf.toml -j $(SIGNOFF_JOBS) || failed=1; \
	exit $$failed

# Continuous integration, as far as the flow reaches
# The sign-off command's bench, coverage and mutant checks run beside the
# flow, which goes at full size through detailed routing. The routed layout
# is then held to legal placement, connected supplies, no router DRC marker
# and slack that signoff/pending does not list, and proved equal to the RTL.
ci:
	$(MAKE) -j2 ci-checks ci-layout

ci-checks:
	signoff run signoff/sestri_bf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-layout:
	$(MAKE) route
	$(MAKE) -j3 ci-placed ci-routed-stage ci-routed-equiv

ci-placed:
	$(MAKE) check-floorplan check-stage early

ci-routed-stage:
	$(MAKE) check-stage CHECK_DEF=build/layout/5_route.def

ci-routed-equiv:
	$(MAKE) equiv EQUIV_DEF=build/layout/5_route.def
