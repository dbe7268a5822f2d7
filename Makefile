# Sestri-BF build

.DEFAULT_GOAL := place

include tools/synth.mk
include tools/layout.mk
include tools/checks.mk
include tools/equiv.mk
include tools/power.mk

.PHONY: picture check-floorplan check-stage early bench ci

# Draw the placed layout
picture: build/layout/3_place.png
build/layout/%.png: build/layout/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$* openroad -exit -no_splash flow/picture.tcl

# Hold the placed design to the floorplan and scan targets
check-floorplan: build/layout/3_place.def build/synth/sestri_bf.v
	openroad -exit -no_splash flow/check_floorplan.tcl

# Hold the newest stage to legal placement, connected supplies and slack
check-stage: build/layout/3_place.def
	openroad -exit -no_splash flow/check_stage.tcl

# Constraints and taps on the placed design
early: build/layout/3_place.def
	signoff run signoff/sestri_bf.toml --early build/layout/3_place.def

bench:
	signoff run signoff/sestri_bf.toml --only bench

# Continuous integration, as far as the flow reaches
ci:
	signoff run signoff/sestri_bf.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place layout-report check-floorplan check-stage early equiv
