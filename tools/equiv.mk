# Equivalence check with eqcheck

EQUIV_DIR := build/equiv
EQUIV_BUDGET_S ?= 600
EQUIV_NETLIST_WRITER := laypnr -exit -no_splash -threads 4

# Pick the last layout stage when the recipe runs, not when make reads this
# file, so that a flow run earlier in the same call is the one checked
EQUIV_DEF ?= $(firstword $(wildcard $(addprefix build/layout/,7_eco.def 6_final.def 5_route.def 4_cts.def 3_place.def)) build/layout/3_place.def)

# Leave the layout out of the prerequisites, so that a missing one fails the
# check and does not start the flow. Hold scan_en low and leave the scan
# outputs out, since the RTL has no chains.
.PHONY: equiv
equiv:
	@mkdir -p $(EQUIV_DIR)
	python3 tools/equiv.py --def $(EQUIV_DEF) --work $(EQUIV_DIR) --stages $(SYNTH_DIR)/stages \
	  --budget $(EQUIV_BUDGET_S) --threads 4 --remove-port scan_out --constant scan_en=0 \
	  --netlist-writer "$(EQUIV_NETLIST_WRITER)"
