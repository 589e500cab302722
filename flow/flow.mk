# Caprera-MLS flow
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
CTS_ODB := $(FLOW_DIR)/cts.odb
GRT_ODB := $(FLOW_DIR)/grt.odb
ROUTE_ODB := $(FLOW_DIR)/route.odb
ECO_ODB := $(FLOW_DIR)/eco.odb
FIX_ODB := $(FLOW_DIR)/fix.odb
FINAL_ODB := $(FLOW_DIR)/final.odb
FINAL_GDS := $(FLOW_DIR)/final.gds

FLOW_COMMON := flow/platform.tcl flow/settings.tcl
LAYOUT_COMMON := $(FLOW_COMMON) flow/settings_layout.tcl
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan pdn place cts grt route eco fix final gds flow-clean FORCE

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
fix: $(FIX_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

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

$(FLOW_DIR)/place.stamp: FORCE flow/place.tcl flow/modes.tcl $(FLOW_COMMON) $(FLOW_SDC) $(PDN_ODB) $(FLOW_DIR)/scan_exclude.txt
	$(update_stamp)

$(FLOW_DIR)/cts.stamp: FORCE flow/cts.tcl flow/clock_tree.tcl flow/modes.tcl $(LAYOUT_COMMON) $(FLOW_SDC) $(PLACE_ODB)
	$(update_stamp)

$(FLOW_DIR)/grt.stamp: FORCE flow/grt.tcl flow/repair.tcl flow/clock_tree.tcl flow/modes.tcl $(LAYOUT_COMMON) $(FLOW_SDC) $(CTS_ODB)
	$(update_stamp)

$(FLOW_DIR)/route.stamp: FORCE flow/route.tcl $(LAYOUT_COMMON) $(GRT_ODB)
	$(update_stamp)

$(FLOW_DIR)/eco.stamp: FORCE flow/eco.tcl flow/repair.tcl flow/modes.tcl $(LAYOUT_COMMON) $(FLOW_SDC) $(ROUTE_ODB)
	$(update_stamp)

$(FLOW_DIR)/fix.stamp: FORCE flow/fix.tcl flow/eco.tcl flow/repair.tcl flow/modes.tcl $(LAYOUT_COMMON) $(FLOW_SDC) $(ECO_ODB)
	$(update_stamp)

$(FLOW_DIR)/final.stamp: FORCE flow/finish.tcl $(LAYOUT_COMMON) $(FIX_ODB)
	$(update_stamp)

$(FLOW_DIR)/gds.stamp: FORCE flow/stream_gds.py $(LAYOUT_COMMON) $(FINAL_ODB)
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

$(CTS_ODB): $(FLOW_DIR)/cts.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || { tail -30 $(FLOW_LOGS)/cts.log; exit 1; }
	@grep '^cts:' $(FLOW_LOGS)/cts.log

$(GRT_ODB): $(FLOW_DIR)/grt.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/grt.tcl > $(FLOW_LOGS)/grt.log 2>&1 || { tail -30 $(FLOW_LOGS)/grt.log; exit 1; }
	@grep '^grt:' $(FLOW_LOGS)/grt.log

# The router runs at its own pinned thread count
$(ROUTE_ODB): $(FLOW_DIR)/route.stamp
	@mkdir -p $(FLOW_LOGS)
	openroad -no_init -exit flow/route.tcl > $(FLOW_LOGS)/route.log 2>&1 || { tail -30 $(FLOW_LOGS)/route.log; exit 1; }
	@grep '^route:' $(FLOW_LOGS)/route.log

# The ECO stage repairs each mode on the extracted wires and routes the changes; the router runs
# at its own pinned thread count
$(ECO_ODB): $(FLOW_DIR)/eco.stamp
	@mkdir -p $(FLOW_LOGS)
	openroad -no_init -exit flow/eco.tcl > $(FLOW_LOGS)/eco.log 2>&1 || { tail -30 $(FLOW_LOGS)/eco.log; exit 1; }
	@grep '^eco:' $(FLOW_LOGS)/eco.log

# The fix stage repairs what the ECO stage's route left on the whole extraction and routes only the
# nets that it changed and their neighbours'; the router runs at its own pinned thread count
$(FIX_ODB): $(FLOW_DIR)/fix.stamp
	@mkdir -p $(FLOW_LOGS)
	openroad -no_init -exit flow/fix.tcl > $(FLOW_LOGS)/fix.log 2>&1 || { tail -30 $(FLOW_LOGS)/fix.log; exit 1; }
	@grep '^fix:\|^eco: fix' $(FLOW_LOGS)/fix.log

$(FINAL_ODB) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/final.stamp
	@mkdir -p $(FLOW_LOGS)
	$(OPENROAD) flow/finish.tcl > $(FLOW_LOGS)/finish.log 2>&1 || { tail -30 $(FLOW_LOGS)/finish.log; exit 1; }
	@grep '^finish:' $(FLOW_LOGS)/finish.log

# Stream the DEF with the platform's layer map, the cells' own layouts and the SRAMs as black boxes
ASAP7 := /opt/orfs/flow/platforms/asap7
$(FINAL_GDS): $(FLOW_DIR)/gds.stamp $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_LOGS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out_file=$@ -rd top=caprera_mls \
	  -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
	  -rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_64x256.lef" \
	  -rd gds_files="$(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd black_boxes=fakeram7_64x256 > $(FLOW_LOGS)/gds.log 2>&1 || { tail -30 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep '^stream:' $(FLOW_LOGS)/gds.log

flow-clean:
	rm -rf $(FLOW_DIR)
