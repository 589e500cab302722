# Caprera-MLS hand-off views

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
HANDOFF_ODB ?= $(FLOW_DIR)/final.odb
HANDOFF_DEF ?= $(FLOW_DIR)/final.def
HANDOFF_GDS ?= $(FLOW_DIR)/final.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
FAULT ?= 0

# Routing layers that the abstract must obstruct over the whole block (M1 rails, signals to M7)
HANDOFF_LAYERS := M1 M2 M3 M4 M5 M6 M7

HANDOFF_LIBERTY := liberty-full-ss liberty-compat-ss liberty-full-ff liberty-compat-ff
HANDOFF_SDC := sdc-full sdc-compat sdc-shift
HANDOFF_VIEWS := gds lef netlist $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_VIEWS))

# Run one session of flow/handoff.tcl: view, log name, more environment
#
# The views name no flow target, so that a hand-off never starts the flow or writes into another
# build's folder. A missing database fails inside the session.
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(2) from $(HANDOFF_ODB)"
	@env HANDOFF_VIEW=$(1) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) FAULT=$(FAULT) $(3) \
	  openroad -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF_LOGS)/$(2).log 2>&1 || \
	  { grep '^handoff: \(problem\|FAIL\)' $(HANDOFF_LOGS)/$(2).log || tail -20 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@grep '^handoff: \(PASS\|view\|.* compared\)' $(HANDOFF_LOGS)/$(2).log
endef

# Run the layout check of one view against the DEF: view, view file, more options
define handoff_layout_check
	@echo "handoff: $(1) check against $(HANDOFF_DEF)"
	@klayout -zz -r flow/handoff_layout.py -rd view=$(1) -rd view_file=$(2) -rd def_file=$(HANDOFF_DEF) \
	  -rd top=caprera_mls -rd layers="$(HANDOFF_LAYERS)" -rd fault=$(FAULT) $(3) \
	  > $(HANDOFF_LOGS)/$(1)_check.log 2>&1 || \
	  { grep '^handoff: \(problem\|FAIL\)' $(HANDOFF_LOGS)/$(1)_check.log || tail -20 $(HANDOFF_LOGS)/$(1)_check.log; exit 1; }
	@grep '^handoff: \(PASS\|view\|pins\)' $(HANDOFF_LOGS)/$(1)_check.log
endef

handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_LOGS) && grep -h '^handoff: view' gds_check.log lef_check.log netlist.log \
	  $(subst -,_,$(addsuffix .log,$(HANDOFF_LIBERTY) $(HANDOFF_SDC)))
	@echo "handoff: PASS, every view written and checked from $(HANDOFF_ODB)"

# Copy the stream that sign-off judges and check it against the DEF
handoff-gds:
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF_DIR)/caprera_mls.gds
	@if [ -s $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_DIR)/caprera_mls.gds; \
	  else echo "handoff: $(HANDOFF_GDS) is missing or empty"; fi
	$(call handoff_layout_check,gds,$(HANDOFF_DIR)/caprera_mls.gds,-rd flow_gds=$(HANDOFF_GDS))

handoff-lef:
	$(call handoff_session,lef,lef)
	$(call handoff_layout_check,lef,$(HANDOFF_DIR)/caprera_mls.lef)

handoff-netlist:
	$(call handoff_session,netlist,netlist)

# Under FAULT=1 the sessions that read earlier views do not wait for them, because those fail on
# purpose. Run it with -k after a clean run, so that the parasitics of the clean run are there.
HANDOFF_AFTER = $(if $(filter 1,$(FAULT)),,$(1))

# Each mode and corner in a session of its own, so that a model holds one corner's delays. The FULL
# session of a corner extracts the layout and writes its SPEF, which COMPAT then reads.
$(addprefix handoff-liberty-full-,ss ff): handoff-liberty-full-%:
	$(call handoff_session,liberty,liberty_full_$*,HANDOFF_MODE=FULL HANDOFF_CORNER=$*)

$(addprefix handoff-liberty-compat-,ss ff): handoff-liberty-compat-%: $(call HANDOFF_AFTER,handoff-liberty-full-%)
	$(call handoff_session,liberty,liberty_compat_$*,HANDOFF_MODE=COMPAT HANDOFF_CORNER=$*)

# Each mode reads the parasitics of both corners
$(addprefix handoff-,$(HANDOFF_SDC)): handoff-sdc-%: $(call HANDOFF_AFTER,handoff-liberty-full-ss handoff-liberty-full-ff)
	$(call handoff_session,sdc,sdc_$*,HANDOFF_MODE=$*)
