# Reset and scan simulations

CHECK_SIMULATE := tools/simulate.sh
CHECK_NETLIST_WRITER := laypnr -exit -no_splash -threads 2
# The stage check reads a routed stage's parasitics, which laypnr reads in
# about a second and openroad in several minutes
STAGE_CHECKER := laypnr -exit -no_splash -threads 4
SCAN_LAYOUT ?= build/layout/3_place.def
SCAN_REPORT ?= build/layout/2_place_global.log

.PHONY: reset-x reset-x-rtl reset-x-netlist scan-shift

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	python3 tests/reset_x/run.py rtl --simulate $(CHECK_SIMULATE) --out build/reset_x/rtl

reset-x-netlist: build/synth/sestri_bf.v
	python3 tests/reset_x/run.py netlist --simulate $(CHECK_SIMULATE) --netlist $< --out build/reset_x/netlist

# Leave the layout out of the prerequisites, so that a missing one fails the check and does not start the flow
scan-shift:
	python3 tests/scan_shift/run.py --simulate $(CHECK_SIMULATE) --layout-tool "$(CHECK_NETLIST_WRITER)" \
	  --def $(SCAN_LAYOUT) --report $(SCAN_REPORT) --out build/scan_shift
