# Caprera-MLS build

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
CONFIG := signoff/caprera_mls.toml
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all lint bench ci-bench early check-floorplan check-vt-share ci signoff model clean

all: place

-include flow/flow.mk
-include scripts/picture.mk
-include model/model.mk
-include tests/tests.mk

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
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-bench

# constraints and taps on the placed database
early: $(PLACE_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACE_ODB)

check-floorplan: $(PLACE_ODB)
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

ci: ci-bench place early check-floorplan check-vt-share

clean:
	rm -rf $(BUILD)/*

# SLVT share of the placed (later final) database
check-vt-share: $(PLACE_ODB)
	VT_ODB=$(PLACE_ODB) openroad -no_init -exit scripts/check_vt_share.tcl
