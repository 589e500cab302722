# Rate-switch and four-state reset simulations in Icarus

# simulate a gate-level netlist, or a broken design that must fail
NETLIST ?=
FAULT ?= 0

.PHONY: rate-switch four-state

rate-switch:
	NETLIST=$(NETLIST) FAULT=$(FAULT) bash scripts/run_rate_switch.sh

four-state:
	NETLIST=$(NETLIST) FAULT=$(FAULT) bash scripts/run_four_state.sh
