# Idle power ratio

POWER_SIMULATE := tools/simulate.sh
POWER_ANALYZER := laypnr -exit -no_splash -threads 2
POWER_DIR := build/power
POWER_NETLIST ?=
POWER_OPTIONS := $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST))

.PHONY: power

# Leave the netlist out of the prerequisites, so that the check takes the
# newest netlist that exists and never starts the flow
power:
	python3 tests/power/run.py --simulate $(POWER_SIMULATE) --layout-tool "$(POWER_ANALYZER)" \
	  --out $(POWER_DIR) $(POWER_OPTIONS)
