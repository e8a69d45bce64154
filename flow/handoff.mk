# ============================================================================
# handoff.mk          hand-off views of the routed block
# ============================================================================

HANDOFF              = $(BUILD)/handoff
HANDOFF_WORK         = $(CHECKS)/handoff_work
HANDOFF_FAULT        = $(CHECKS)/handoff_fault
HANDOFF_CORES       ?= 2
HANDOFF_VARIANT     ?=
HANDOFF_JOBS        ?= 2
HANDOFF_SESSIONS     = func_SS func_TT func_FF shift_SS
HANDOFF_TABLES       = $(HANDOFF)/integration_figures.rst
HANDOFF_FIGURES     ?=
HANDOFF_FAULTS       = lef_m8 lib_pg_pin lib_area sdc_unmatched sdc_source early_later \
                       $(if $(HANDOFF_FIGURES),figures_value)
STA                 ?= sta
QDEC_HANDOFF_TARGET ?= handoff-views

.PHONY: handoff handoff-views handoff-figures handoff-check handoff-check-fault

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# BUILD can be relative or absolute, and ORFS needs absolute paths
HANDOFF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(abspath $(BUILD))/flow QDEC_BUILD=$(abspath $(BUILD))/flow \
                $(if $(HANDOFF_VARIANT),FLOW_VARIANT=$(HANDOFF_VARIANT)) \
                NUM_CORES=$(HANDOFF_CORES) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
                QDEC_HANDOFF_DIR=$(abspath $(HANDOFF)) QDEC_HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
                QDEC_PYTHON=$(PYTHON)

# One session for each corner of the models, and one for the shift constraints.
# The functional SS session also writes the constraints, the supply netlist and
# the abstract. With HANDOFF_FIGURES set, as make signoff sets it, the tables of
# the sign-off report are written too, and a failed write is left to the check.
define handoff_views
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(FINAL).gds $(HANDOFF)/qdec.gds
	cp $(FINAL).v $(HANDOFF)/qdec.v
	cp $(FINAL).spef $(HANDOFF)/qdec.spef
	cp flow/setup_stack.py $(HANDOFF)/setup_stack.py
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) QDEC_HANDOFF_TARGET=$@ \
	  $(addprefix handoff-session-,$(HANDOFF_SESSIONS))
	$(PYTHON) flow/model_compare.py $(HANDOFF) $(HANDOFF_WORK) $(CHECKS)/model_compare.rst
	$(if $(HANDOFF_FIGURES),-$(handoff_figures))
	$(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/check,$(HANDOFF_FIGURES))
endef

handoff: final
	$(handoff_views)

# The views of the routed database as it stands, without a rebuild
handoff-views:
	$(handoff_views)

handoff-session-%:
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$* QDEC_HANDOFF_TARGET=$(QDEC_HANDOFF_TARGET) \
	  QDEC_HANDOFF_MODE=$(word 1,$(subst _, ,$*)) QDEC_HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) run

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# The tables of the integration notes from the routed database and its sign-off
# report, named after FIGURES_RUN or else the build folder
HANDOFF_RUN_NAME = $(or $(FIGURES_RUN),$(abspath $(BUILD)))
handoff_figures  = rm -f $(HANDOFF_TABLES) && \
                   $(call integration_figures,$(HANDOFF_TABLES),$(HANDOFF_RUN_NAME),$(CHECKS)/handoff_figures)

handoff-figures:
	mkdir -p $(HANDOFF)
	$(handoff_figures)

# ----------------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------------

# The models are held against the block's arrivals that their sessions wrote,
# and the integration tables, when given, against the committed ones
handoff_check = $(PYTHON) flow/handoff_check.py $(1) $(2) --block $(HANDOFF_WORK) \
                  --platform $(BUILD)/flow/platform/asap7 --kit $(FLOW_HOME)/platforms/asap7 --sta $(STA) \
                  $(if $(3),--figures $(3))

handoff-check:
	$(call handoff_check,$(HANDOFF),$(HANDOFF_WORK)/check,$(HANDOFF_FIGURES))

# Each case is a copy of the views with one file spoilt, which must fail the
# check with the message the case names. The cases hold the tables against the
# unspoilt ones, so that a stale committed document fails no case.
FAULT_TABLES = $(if $(HANDOFF_FIGURES),$(HANDOFF_TABLES))

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	status=0; \
	for case in $(HANDOFF_FAULTS); do \
	  $(PYTHON) tests/cases/handoff/faults.py $$case $(HANDOFF) $(HANDOFF_FAULT)/$$case || exit 1; \
	  if $(call handoff_check,$(HANDOFF_FAULT)/$$case/views,$(HANDOFF_FAULT)/$$case/check,$(FAULT_TABLES)) \
	       > $(HANDOFF_FAULT)/$$case/check.log 2>&1; then \
	    echo "handoff-check-fault: case $$case passed the check" >&2; status=1; \
	  elif grep -xF -f $(HANDOFF_FAULT)/$$case/expected $(HANDOFF_FAULT)/$$case/check.log; then \
	    :; \
	  else \
	    echo "handoff-check-fault: case $$case failed, but not with: $$(cat $(HANDOFF_FAULT)/$$case/expected)" >&2; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
