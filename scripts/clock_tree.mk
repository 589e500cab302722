# Caprera-MLS clock tree and utilization checks

CHECKS_DIR ?= $(or $(BUILD),build)/checks
CLOCK_TREE_ODB ?= $(or $(FINAL_ODB),$(or $(BUILD),build)/flow/final.odb)
CLOCK_TREE_DIR := $(CHECKS_DIR)/clock_tree
UTILIZATION_ODB ?= $(or $(FINAL_ODB),$(or $(BUILD),build)/flow/final.odb)
UTILIZATION_START_ODB ?= $(or $(FLOORPLAN_ODB),$(or $(BUILD),build)/flow/floorplan.odb)
UTILIZATION_DIR := $(CHECKS_DIR)/utilization
FAULT ?= 0

.PHONY: check-clock-tree check-utilization

# Time each mode at each corner in a session of its own, then judge the four together
#
# The database is not a prerequisite, so that a check never starts the flow. A missing database
# fails inside the script.
check-clock-tree:
	@rm -rf $(CLOCK_TREE_DIR)
	@mkdir -p $(CLOCK_TREE_DIR)
	@for session in FULL:SS FULL:FF COMPAT:SS COMPAT:FF; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  log=$(CLOCK_TREE_DIR)/$$(echo $${mode}_$${corner} | tr A-Z a-z).log; \
	  echo "clock_tree: $$mode at $$corner, log in $$log"; \
	  CLOCK_TREE_MODE=$$mode CLOCK_TREE_CORNER=$$corner CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) \
	    CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) FAULT=$(FAULT) \
	    openroad -no_init -exit -threads 4 scripts/check_clock_tree.tcl > $$log 2>&1; \
	  grep '^clock_tree:' $$log; \
	done
	@CLOCK_TREE_STEP=summary CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) \
	  openroad -no_init -exit scripts/check_clock_tree.tcl > $(CLOCK_TREE_DIR)/summary.log 2>&1; \
	  status=$$?; sed -n '/^Mode /,$$p' $(CLOCK_TREE_DIR)/summary.log; exit $$status

# Utilization of the core outside the keep-out
check-utilization:
	@rm -rf $(UTILIZATION_DIR)
	@mkdir -p $(UTILIZATION_DIR)
	@UTILIZATION_ODB=$(UTILIZATION_ODB) UTILIZATION_START_ODB=$(UTILIZATION_START_ODB) \
	  UTILIZATION_DIR=$(UTILIZATION_DIR) FAULT=$(FAULT) \
	  openroad -no_init -exit -threads 4 scripts/check_utilization.tcl > $(UTILIZATION_DIR)/utilization.log 2>&1; \
	  status=$$?; grep '^utilization:' $(UTILIZATION_DIR)/utilization.log; exit $$status
