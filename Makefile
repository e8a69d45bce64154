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

.PHONY: all test test-parts cases model-check reset-arrival decode-rates schedules lane-count lane-count-fault cell-account sigma-proof icg-models integration-figures bench xprop mutants coverage synth floorplan place \
        cts grt route final layer-check layout-report layer-check-cases layout-report-fault \
        scan-shift scan-shift-placed hold-step hold-classes \
        size early check-targets check-targets-fault check-targets-final picture signoff clean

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

# Decoding rate of the reference model on random weight-8 errors, outside CI
decode-rates:
	$(PYTHON) model/rates.py --trials 3000 --weight 8 --seed 1

# ----------------------------------------------------------------------------
# Bench on RTL
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Elaboration at the lane counts of the accepted range. Only four lanes have a
# posterior bank function, so 3, 5 and 6 must stop with the top level's message.
LANE_LIB   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
LANE_ROOT ?= .
LANE_OUT  ?= $(BUILD)/lane_count
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
lane-count:
	@mkdir -p $(LANE_OUT)
	@status=0; \
	for lanes in 4 3 5 6; do \
	  log=$(LANE_OUT)/lanes_$$lanes.log; \
	  TMPDIR=/tmp yosys -p "read_liberty -lib $(LANE_LIB); read_slang -G LANES=$$lanes --top qdec \
	    $(addprefix $(LANE_ROOT)/,$(RTL_FILES)) $(wildcard macros/*.sv)" > $$log 2>&1; result=$$?; \
	  if [ $$lanes = 4 ]; then \
	    if [ $$result = 0 ]; then echo "PASS  LANES = 4 elaborates"; \
	    else echo "FAIL  LANES = 4 does not elaborate, see $$log"; status=1; fi; \
	  elif [ $$result != 0 ] && grep -q "LANES = $$lanes has no posterior bank function" $$log; then \
	    echo "PASS  LANES = $$lanes stops elaboration with the lane-count message"; \
	  else \
	    echo "FAIL  LANES = $$lanes did not stop with the lane-count message, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy of the RTL without the lane-count stop must fail the check
lane-count-fault:
	rm -rf $(BUILD)/lane_count_fault
	mkdir -p $(BUILD)/lane_count_fault/rtl
	cp rtl/*.sv $(BUILD)/lane_count_fault/rtl/
	sed -i '/begin : g_lane_count/,/^  end$$/d' $(BUILD)/lane_count_fault/rtl/qdec.sv
	! grep -q g_lane_count $(BUILD)/lane_count_fault/rtl/qdec.sv
	if $(MAKE) --no-print-directory lane-count LANE_ROOT=$(BUILD)/lane_count_fault \
	     LANE_OUT=$(BUILD)/lane_count_fault > $(BUILD)/lane_count_fault/check.log 2>&1; then \
	  echo "lane-count-fault: RTL without the lane-count stop passed" >&2; exit 1; fi
	grep '^FAIL  LANES = 3 did not stop' $(BUILD)/lane_count_fault/check.log

# Four-state reset check in Icarus, on the RTL and on two faulted copies
xprop:
	$(PYTHON) scripts/xprop.py --faults --build $(BUILD)/xprop

# Egress half with the core reset arriving late at part of its registers, in
# Icarus, on the RTL and on a copy whose reset asserts straight from the pin
reset-arrival:
	$(PYTHON) scripts/reset_arrival.py --faults --build $(BUILD)/reset_arrival

# Sigma update of the flip states against the parity of the changed checks,
# proved by ABC on the RTL and refuted on each fault copy
sigma-proof:
	$(PYTHON) scripts/sigma_proof.py --faults --build $(BUILD)/sigma_proof

# The own models of the kit's LVT clock gate (in eco/ and in the Icarus benches)
# against the kit's RVT cell model, in Icarus, and three faulted copies
icg-models:
	$(PYTHON) scripts/icg_models.py --faults --build $(BUILD)/icg_models

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

# The flow's stages run one at a time, whatever -j the caller gives
synth floorplan place cts grt route final picture:
	$(FLOW) -j1 $@

# Cells by unit and kind in the synthesized netlist, as in the specification's Section 5
CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)

cell-account: synth
	$(PYTHON) scripts/cell_account.py $(RESULTS)/1_2_yosys.v --lef $(CELL_LEFS)

size: place
	$(SIGNOFF) run $(CONFIG) --only size --out $(BUILD)/signoff/size

early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED) --out $(BUILD)/signoff/early

# The flow's own environment supplies MAX_ROUTING_LAYER, the row halos and TECH_LEF
include flow/cells.mk
CHECK_TARGETS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                  DONT_USE_CELLS='$(DONT_USE)' \
                  WORK_HOME=$(CURDIR)/$(BUILD)/flow QDEC_BUILD=$(CURDIR)/$(BUILD)/flow \
                  RUN_SCRIPT=$(CURDIR)/scripts/check_targets.tcl \
                  QDEC_FLOORPLAN_ODB=$(CURDIR)/$(RESULTS)/2_floorplan.odb run

check-targets: place
	$(CHECK_TARGETS) RUN_LOG_NAME_STEM=check_targets QDEC_PLACED_ODB=$(CURDIR)/$(PLACED)

# Copies of the placed database with one macro in R90, a wider die, a barred
# buffer and a link flop in a core chain must each fail on their own check
check-targets-fault: place
	mkdir -p $(FAULT_DIR)
	for fault in rotate_macro:macro_orientation move_outline:frozen_outline barred_master:barred_masters \
	             cross_domain_flop:scan_domains; do \
	  script=$${fault%%:*}; expected=$${fault#*:}; \
	  QDEC_SOURCE_ODB=$(PLACED) QDEC_FAULT_ODB=$(FAULT_DIR)/$$script.odb \
	    openroad -no_init -exit tests/cases/check_targets/$$script.tcl || exit 1; \
	  if $(CHECK_TARGETS) RUN_LOG_NAME_STEM=check_targets_$$script \
	       QDEC_PLACED_ODB=$(CURDIR)/$(FAULT_DIR)/$$script.odb > $(FAULT_DIR)/$$script.log 2>&1; then \
	    echo "check-targets-fault: $$script passed the check" >&2; exit 1; fi; \
	  grep "^FAIL  $$expected " $(FAULT_DIR)/$$script.log || exit 1; \
	done

# The routed block keeps the frozen outline, the ECO adds no barred master, and
# the chains as ordered after the clock tree run from port to port in one domain
check-targets-final: final
	$(CHECK_TARGETS) RUN_LOG_NAME_STEM=check_targets_final QDEC_PLACED_ODB=$(CURDIR)/$(FINAL).odb \
	  QDEC_CTS_CHAIN_MAP=$(CURDIR)/$(REPORTS)/scan_chains_cts.txt \
	  QDEC_TARGET_CHECKS='frozen_outline barred_masters scan_chains scan_domains scan_balance scan_ends scan_coverage scan_map'

# ----------------------------------------------------------------------------
# Layout checks of the project
# ----------------------------------------------------------------------------

LAYOUT_REPORT = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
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

# Every chain shifted in the routed netlist, in its order after the clock tree
scan-shift: final
	$(PYTHON) scripts/scan_shift.py --odb $(FINAL).odb --chains $(REPORTS)/scan_chains_cts.txt \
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
	tests/cases/layout_report/gating_fault.sh $(PLACED) $(BUILD)/flow $(CHECKS)/gating_fault

# Hold buffers by path class, of the routed block or of HOLD_ODB
HOLD_ODB ?= $(FINAL).odb
hold-classes:
	$(LAYOUT_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	  QDEC_HOLD_ODB=$(abspath $(HOLD_ODB)) QDEC_HOLD_REPORT=$(abspath $(CHECKS))/hold_classes.txt run

# Hold slack and net RC of the routed database before the ECO, timed with
# global-route estimates and with extracted parasitics
STEP_ODB ?= $(RESULTS)/5_3_fillcell.odb
STEP_SDC ?= $(RESULTS)/5_route.sdc
STEP_OUT ?= $(CHECKS)/hold_step
hold-step:
	$(LAYOUT_REPORT) RUN_SCRIPT=$(CURDIR)/scripts/hold_step.tcl RUN_LOG_NAME_STEM=hold_step \
	  QDEC_STEP_ODB=$(abspath $(STEP_ODB)) QDEC_STEP_SDC=$(abspath $(STEP_SDC)) QDEC_STEP_OUT=$(abspath $(STEP_OUT)) run
	$(PYTHON) scripts/hold_step.py $(STEP_OUT) --report $(STEP_OUT)/hold_step.txt

# ----------------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------------

FIGURES_ODB     ?= $(FINAL).odb
FIGURES_SPEF    ?= $(FINAL).spef
FIGURES_SIGNOFF ?= $(BUILD)/signoff/qdec/report.json
FIGURES_DOC     ?= doc/integration_figures.rst

# Pin, clock and supply tables of a routed database and its sign-off report,
# written to $(1) and naming run $(2), with scratch files in $(3)
integration_figures = QDEC_FIGURES_ODB=$(FIGURES_ODB) QDEC_FIGURES_SPEF=$(FIGURES_SPEF) \
                      QDEC_FIGURES_SIGNOFF=$(FIGURES_SIGNOFF) QDEC_FIGURES_PLATFORM=$(BUILD)/flow/platform/asap7 \
                      QDEC_FIGURES_RUN="$(2)" QDEC_FIGURES_WORK=$(3) QDEC_FIGURES_OUT=$(1) \
                      openroad -exit -no_init -threads 2 scripts/integration_figures.tcl

# The committed tables of the integration notes, refreshed from a release build,
# for example make integration-figures FIGURES_RUN="run 16". make signoff writes
# the same tables beside the hand-off views and fails when they differ.
integration-figures:
	$(call integration_figures,$(FIGURES_DOC),$(FIGURES_RUN),$(CHECKS)/integration_figures)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench, mutant and coverage groups run beside the flow to placement,
# which keeps its own 8 threads
TEST_JOBS ?= 6
test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target test-parts

test-parts: model-check lane-count lane-count-fault bench xprop reset-arrival sigma-proof icg-models mutants coverage place size early check-targets \
            check-targets-fault scan-shift-placed layer-check-cases layout-report-fault

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Rebuilds the block, then runs the sign-off command beside the project's own
# checks, and writes the hand-off views with the integration tables of its
# sign-off report. Each runs even when an earlier one fails, and the target
# fails if any did, or if the tables differ from the committed ones. The views
# are written before their fault cases copy them, whatever -j the caller gives.
signoff: final
	mkdir -p $(BUILD)/signoff $(CHECKS)
	status=0; \
	$(MAKE) --no-print-directory -k xprop reset-arrival sigma-proof icg-models scan-shift layer-check layout-report check-targets-final \
	  > $(CHECKS)/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/qdec || status=1; \
	wait $$checks || status=1; \
	tail -n 40 $(CHECKS)/own_checks.log; \
	$(MAKE) --no-print-directory -j1 handoff-views handoff-check-fault HANDOFF_FIGURES=$(FIGURES_DOC) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/checks $(BUILD)/xprop $(BUILD)/reset_arrival $(BUILD)/sigma_proof $(BUILD)/icg_models $(BUILD)/handoff
