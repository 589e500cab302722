# Caprera-MLS hand-off views

BUILD ?= build
HANDOFF_ODB ?= $(BUILD)/flow/final.odb
HANDOFF_GDS ?= $(BUILD)/flow/final.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4

# FAULT=1 gives each check a damaged copy of its view, so every session must fail. Run it with -k
# after a clean run, because the later sessions then read the parasitics of the clean run.
FAULT ?= 0

HANDOFF_VIEWS := gds lef netlist liberty-ss liberty-ff sdc-full sdc-compat sdc-shift

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_VIEWS))

# Bring the final database and its stream up to date first, unless another database is named
HANDOFF_FLOW := $(if $(filter $(BUILD)/flow/final.odb,$(HANDOFF_ODB)),$(FINAL_GDS))
$(addprefix handoff-,$(HANDOFF_VIEWS)): $(HANDOFF_FLOW)

# Run one session of flow/handoff.tcl: view, log name, more environment
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(2) from $(HANDOFF_ODB)"
	@env HANDOFF_VIEW=$(1) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) FAULT=$(FAULT) $(3) \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
	  { grep '^handoff: \(problem\|FAIL\)' $(HANDOFF_LOGS)/$(2).log || tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@grep '^handoff: PASS' $(HANDOFF_LOGS)/$(2).log
endef

handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_LOGS) && grep -h '^handoff: view' gds.log lef.log netlist.log liberty_ss.log liberty_ff.log \
	  sdc_full.log sdc_compat.log sdc_shift.log
	@echo "handoff: PASS, every view written and checked from $(HANDOFF_ODB)"

# Copy the layout under the block's name and read it back
handoff-gds:
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_DIR)/caprera_mls.gds
	@if [ -s $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/caprera_mls.gds; \
	  else echo "handoff: $(HANDOFF_GDS) is missing or empty"; fi
	@klayout -zz -r flow/handoff_gds.py -rd gds_file=$(HANDOFF_DIR)/caprera_mls.gds -rd top=caprera_mls \
	  -rd fault=$(FAULT) > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	  { grep '^handoff: \(problem\|FAIL\)' $(HANDOFF_LOGS)/gds.log || tail -20 $(HANDOFF_LOGS)/gds.log; exit 1; }
	@grep '^handoff: PASS' $(HANDOFF_LOGS)/gds.log

handoff-lef:
	$(call handoff_session,lef,lef)

handoff-netlist:
	$(call handoff_session,netlist,netlist)

# Under FAULT=1 the sessions that read earlier views do not wait for them, because those fail on purpose
HANDOFF_AFTER = $(if $(filter 1,$(FAULT)),,$(1))

# Each corner in a session of its own, so that the fast model gets the fast clock-to-output; the
# fast session compares itself with the slow model
handoff-liberty-ss:
	$(call handoff_session,liberty,liberty_ss,HANDOFF_CORNER=SS)

handoff-liberty-ff: $(call HANDOFF_AFTER,handoff-liberty-ss)
	$(call handoff_session,liberty,liberty_ff,HANDOFF_CORNER=FF)

# Each mode reads the parasitics that the Liberty sessions wrote
HANDOFF_MODES := handoff-sdc-full handoff-sdc-compat handoff-sdc-shift
$(HANDOFF_MODES): handoff-sdc-%: $(call HANDOFF_AFTER,handoff-liberty-ss handoff-liberty-ff)
	$(call handoff_session,sdc,sdc_$*,HANDOFF_MODE=$*)
