# Caprera-MLS build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
CONFIG := signoff/caprera_mls.toml
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all lint bench ci-bench early check-floorplan check-vt-share check-vt-share-final rate-switch-netlist ci signoff model clean count-cells

all: place

-include flow/flow.mk
-include scripts/picture.mk
-include model/model.mk
-include tests/tests.mk
-include flow/handoff.mk
-include scripts/clock_tree.mk
-include scripts/scan.mk

# RTL lint
RTL_FILES := rtl/mls_pkg.sv $(filter-out rtl/mls_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := model/fakeram7_64x256.sv model/asap7_clock_cells.sv

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYMRSVDWORD -Wno-UNUSEDPARAM --top-module caprera_mls $(RTL_FILES) $(SIM_MODELS)

# testbench, all runs
bench:
	bash tb/run_bench.sh

# sign-off groups that CI runs on every landing
ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-bench

# constraints and taps on the placed database
early: $(PLACE_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACE_ODB)

check-floorplan: $(PLACE_ODB)
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

ci: ci-bench place early check-floorplan check-vt-share

clean:
	rm -rf $(BUILD)/*

# Whole sign-off: the flow to GDS, the signoff command and the own checks on the final layout
#
# The command writes its figures to runs/signoff.csv (--record). The own checks run one after
# another beside it. Every check runs even when an earlier one fails, and the target fails if any
# of them did. The checks are called as plain make, not $(MAKE), since make -n runs every recipe
# line that names $(MAKE): a dry run of this target started a whole sign-off run.
OWN_CHECKS := check-clock-tree check-utilization check-scan-chains scan-shift four-state rate-switch rate-switch-netlist
signoff: $(FINAL_GDS)
	@mkdir -p $(BUILD)/checks
	@rm -f $(BUILD)/checks/signoff.status
	@( $(SIGNOFF) run $(CONFIG) -j $(JOBS) --record > $(BUILD)/checks/signoff.log 2>&1; echo $$? > $(BUILD)/checks/signoff.status ) & \
	status=0; \
	for check in check-vt-share-final $(OWN_CHECKS); do \
	  if make --no-print-directory $$check > $(BUILD)/checks/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$check: $$result"; \
	done | tee $(BUILD)/checks/summary.txt; \
	wait; \
	cat $(BUILD)/checks/signoff.log; \
	test "$$(cat $(BUILD)/checks/signoff.status 2>/dev/null)" = 0 || status=1; \
	grep -q FAIL $(BUILD)/checks/summary.txt && status=1; \
	exit $$status

# The final checks name no prerequisite, so that running one never starts the flow
check-vt-share-final:
	VT_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_vt_share.tcl

rate-switch-netlist:
	$(MAKE) --no-print-directory rate-switch NETLIST=$(FLOW_DIR)/final.v

# Cells by kind in each stage's database
count-cells:
	@for stage in place cts grt route eco fix final; do \
	  if [ -f $(FLOW_DIR)/$$stage.odb ]; then \
	    COUNT_ODB=$(FLOW_DIR)/$$stage.odb openroad -no_init -exit scripts/count_cells.tcl | grep -A16 '^count_cells'; \
	  fi; \
	done

# SLVT share of the placed (later final) database
check-vt-share: $(PLACE_ODB)
	VT_ODB=$(PLACE_ODB) openroad -no_init -exit scripts/check_vt_share.tcl
