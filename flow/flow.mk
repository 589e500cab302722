# Caprera-MLS flow through placement
#
# Each stage runs again only when the content of one of its inputs changes. A stage's hash stamp is
# rewritten only when the hashes of its inputs differ from the last run, so make's date test on the
# stamp follows content instead of file dates.

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_THREADS := 8
export FLOW_DIR

SYNTH_V := $(FLOW_DIR)/synth.v
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan.odb
PDN_ODB := $(FLOW_DIR)/pdn.odb
PLACE_ODB := $(FLOW_DIR)/place.odb

FLOW_COMMON := flow/flow.mk flow/platform.tcl flow/settings.tcl
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan pdn place flow-clean FORCE

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_ODB)

# Rewrite a stamp only when the content hash of its inputs changed
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

$(FLOW_DIR)/synth.stamp: FORCE flow/synth.tcl $(FLOW_COMMON) $(FLOW_RTL)
	$(update_stamp)

$(FLOW_DIR)/floorplan.stamp: FORCE flow/floorplan.tcl $(FLOW_COMMON) $(SYNTH_V)
	$(update_stamp)

$(FLOW_DIR)/pdn.stamp: FORCE flow/pdn.tcl $(FLOW_COMMON) $(FLOORPLAN_ODB)
	$(update_stamp)

$(FLOW_DIR)/place.stamp: FORCE flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(PDN_ODB) $(FLOW_DIR)/scan_exclude.txt
	$(update_stamp)

$(SYNTH_V) $(FLOW_DIR)/scan_exclude.txt &: $(FLOW_DIR)/synth.stamp
	@mkdir -p $(FLOW_LOGS)
	TMPDIR=/tmp yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -30 $(FLOW_LOGS)/synth.log; exit 1; }
	@grep '^synth:' $(FLOW_LOGS)/synth.log

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -30 $(FLOW_LOGS)/floorplan.log; exit 1; }
	@grep '^floorplan:' $(FLOW_LOGS)/floorplan.log

$(PDN_ODB): $(FLOW_DIR)/pdn.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/pdn.log 2>&1 || { tail -30 $(FLOW_LOGS)/pdn.log; exit 1; }
	@grep '^pdn:' $(FLOW_LOGS)/pdn.log

$(PLACE_ODB): $(FLOW_DIR)/place.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || { tail -30 $(FLOW_LOGS)/place.log; exit 1; }
	@grep '^place:' $(FLOW_LOGS)/place.log

flow-clean:
	rm -rf $(FLOW_DIR)
