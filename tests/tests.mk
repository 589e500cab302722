# Rate-switch and four-state reset simulations in Icarus

# simulate a gate-level netlist, or a broken design that must fail
NETLIST ?=
FAULT ?= 0

.PHONY: rate-switch four-state

rate-switch:
	NETLIST=$(NETLIST) FAULT=$(FAULT) bash scripts/run_rate_switch.sh

four-state:
	NETLIST=$(NETLIST) FAULT=$(FAULT) bash scripts/run_four_state.sh

# Workload over 32 seeds and 100,000 cells each (outside CI, about two minutes after the build)
.PHONY: workload-seeds
workload-seeds:
	bash tb/run_workload_seeds.sh
