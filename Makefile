# ============================================================================
# Makefile          qdec block: model, bench, flow and sign-off
# ============================================================================

PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/qdec.toml
BUILD    := build
FLOW     := $(MAKE) --no-print-directory -f flow/Makefile
FLOW_HOME ?= /opt/orfs/flow
RESULTS   := $(BUILD)/flow/results/asap7/qdec/base
PLACED    := $(RESULTS)/3_place.odb
FAULT_DIR := $(BUILD)/flow/check_targets

.PHONY: all test cases model-check schedules bench xprop mutants coverage synth floorplan place \
        cts grt route final \
        size early check-targets check-targets-fault picture signoff clean

all: place

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/generate.py

model-check:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/schedule.py --selftest

# Schedule builder for every lane count from 3 to 6, outside CI
schedules:
	$(PYTHON) model/schedule.py

# ----------------------------------------------------------------------------
# Bench on RTL
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Four-state reset check in Icarus, on the RTL and on two faulted copies
xprop:
	$(PYTHON) scripts/xprop.py --faults --build $(BUILD)/xprop

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth floorplan place cts grt route final picture:
	$(FLOW) $@

size: place
	$(SIGNOFF) run $(CONFIG) --only size --out $(BUILD)/signoff/size

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED) --out $(BUILD)/signoff/early

# The flow's own environment supplies MAX_ROUTING_LAYER, the row halos and TECH_LEF
CHECK_TARGETS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(CURDIR)/$(BUILD)/flow QDEC_BUILD=$(CURDIR)/$(BUILD)/flow \
                  RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl \
                  QDEC_FLOORPLAN_ODB=$(CURDIR)/$(RESULTS)/2_floorplan.odb run

check-targets: place
	$(CHECK_TARGETS) RUN_LOG_NAME_STEM=check_targets QDEC_PLACED_ODB=$(CURDIR)/$(PLACED)

# A copy of the placed database with one macro in R90 must fail on its orientation
check-targets-fault: place
	mkdir -p $(FAULT_DIR)
	QDEC_SOURCE_ODB=$(PLACED) QDEC_FAULT_ODB=$(FAULT_DIR)/rotated.odb \
	  openroad -no_init -exit tests/cases/check_targets/rotate_macro.tcl
	if $(CHECK_TARGETS) RUN_LOG_NAME_STEM=check_targets_fault \
	     QDEC_PLACED_ODB=$(CURDIR)/$(FAULT_DIR)/rotated.odb > $(FAULT_DIR)/check.log 2>&1; then \
	  echo "check-targets-fault: a rotated macro passed the check" >&2; exit 1; fi
	grep '^FAIL  macro_orientation' $(FAULT_DIR)/check.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-check bench xprop mutants coverage place size early check-targets check-targets-fault

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

signoff: place
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/qdec

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff
