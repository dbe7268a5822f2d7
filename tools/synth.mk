# Synthesis with gatesyn

SYNTH_DIR := build/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc flow/longlife.tcl design.json $(RTL_FILES)

# Fail on any error, also on an SDC command that gatesyn only warns of, and
# remove the netlist then so that make does not take it as current
$(SYNTH_DIR)/sestri_bf.v: $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	@rm -f $(SYNTH_DIR)/run.json $@
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print("synth:", r["end"], r.get("reasons") or ""); sys.exit(r["end"] != "pass")' $(SYNTH_DIR)/run.json || { rm -f $@; exit 1; }

.PHONY: synth
synth: $(SYNTH_DIR)/sestri_bf.v
