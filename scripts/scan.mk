# Scan chain check and scan shift simulation

BUILD ?= build
FAULT ?= 0
SCAN_ODB ?= $(BUILD)/flow/final.odb
SCAN_NETLIST ?= $(BUILD)/flow/final.v
SCAN_SIMULATOR ?= verilator
SCAN_REPORTS := $(BUILD)/checks/scan
SCAN_CHECK_LOG := $(SCAN_REPORTS)/check_$(notdir $(basename $(SCAN_ODB)))$(if $(filter 1,$(FAULT)),_fault).log

.PHONY: check-scan-chains scan-shift

# Trace every chain of the database and write the chain table
check-scan-chains:
	@mkdir -p $(SCAN_REPORTS)
	set -o pipefail; SCAN_ODB=$(SCAN_ODB) FAULT=$(FAULT) openroad -no_init -exit scripts/check_scan_chains.tcl 2>&1 \
	  | tee $(SCAN_CHECK_LOG) | grep '^check-scan-chains'
	@tail -1 $(SCAN_CHECK_LOG) | grep -q '^check-scan-chains: PASS'

# Shift a pattern through every chain of the netlist
scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_SIMULATOR=$(SCAN_SIMULATOR) FAULT=$(FAULT) bash scripts/run_scan_shift.sh
