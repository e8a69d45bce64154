# ============================================================================
# Makefile          qdec block: model, bench, flow and sign-off
# ============================================================================

PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/qdec.toml
BUILD    := build
FLOW     := $(MAKE) --no-print-directory -f flow/Makefile
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
RESULTS   := $(BUILD)/flow/results/asap7/qdec/base
REPORTS   := $(BUILD)/flow/reports/asap7/qdec/base
PLACED    := $(RESULTS)/3_place.odb
FINAL     := $(RESULTS)/6_final
FAULT_DIR := $(BUILD)/flow/check_targets
CHECKS    := $(BUILD)/checks

.PHONY: all test cases model-check schedules bench xprop mutants coverage synth floorplan place \
        cts grt route final layer-check layout-report layer-check-cases layout-report-fault \
        scan-shift scan-shift-placed \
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
# Layout checks of the project
# ----------------------------------------------------------------------------

LAYOUT_REPORT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  WORK_HOME=$(CURDIR)/$(BUILD)/flow QDEC_BUILD=$(CURDIR)/$(BUILD)/flow NUM_CORES=4 \
                  RUN_SCRIPT=$(CURDIR)/scripts/layout_report.tcl

# No shape above M7 in the routed GDS
layer-check: final
	$(PYTHON_EXE) scripts/layer_check.py $(FINAL).gds

# Track use, SLVT share, outline and clock arrival of the routed database
layout-report: final
	$(LAYOUT_REPORT) RUN_LOG_NAME_STEM=layout_report QDEC_ROUTED=1 \
	  QDEC_LAYOUT_ODB=$(CURDIR)/$(FINAL).odb QDEC_LAYOUT_SPEF=$(CURDIR)/$(FINAL).spef \
	  QDEC_LAYOUT_REPORT=$(CURDIR)/$(CHECKS)/layout_report.txt run

# Every chain shifted in the routed netlist
scan-shift: final
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL).odb --chains $(REPORTS)/scan_chains.txt \
	  --work $(CHECKS)/scan_shift_final

# Every chain shifted in the placed netlist, and a copy with two scan inputs swapped must fail
scan-shift-placed: place
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/scan_shift.py --odb $(PLACED) --chains $(REPORTS)/scan_chains.txt \
	  --work $(CHECKS)/scan_shift_placed
	if $(PYTHON) scripts/scan_shift.py --odb $(PLACED) --chains $(REPORTS)/scan_chains.txt \
	     --work $(CHECKS)/scan_shift_fault --fault swap > $(CHECKS)/scan_shift_fault.log 2>&1; then \
	  echo "scan-shift-placed: a netlist with swapped scan inputs passed" >&2; exit 1; fi
	grep '^chain 2 shift: ' $(CHECKS)/scan_shift_fault.log

# Each check on inputs made to fail it
layer-check-cases:
	$(PYTHON_EXE) tests/cases/layer_check/run_cases.py $(CHECKS)/layer_cases

layout-report-fault: place
	tests/cases/layout_report/slvt_fault.sh $(PLACED) $(BUILD)/flow $(CHECKS)/slvt_fault

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: model-check bench xprop mutants coverage place size early check-targets check-targets-fault \
      scan-shift-placed layer-check-cases layout-report-fault

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Rebuilds the routed block, then runs the sign-off command, the project's own
# checks and the hand-off views. Each runs even when an earlier one fails, and
# the target fails if any did.
signoff: final
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/qdec || status=1; \
	$(MAKE) --no-print-directory -k xprop scan-shift layer-check layout-report || status=1; \
	$(MAKE) --no-print-directory handoff-views handoff-check-fault || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/checks $(BUILD)/xprop $(BUILD)/handoff
