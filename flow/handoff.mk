# ============================================================================
# handoff.mk          hand-off views of the routed block
# ============================================================================

HANDOFF       = $(BUILD)/handoff
HANDOFF_FAULT = $(CHECKS)/handoff_fault
HANDOFF_FILES = qdec.gds qdec.v qdec.lef qdec_SS.lib qdec_TT.lib qdec_FF.lib qdec.spef \
                qdec_func.sdc qdec_shift.sdc setup_stack.py

.PHONY: handoff handoff-views handoff-check handoff-check-fault

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# BUILD can be relative or absolute, and ORFS needs absolute paths
HANDOFF_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(abspath $(BUILD))/flow QDEC_BUILD=$(abspath $(BUILD))/flow NUM_CORES=4 \
                RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl QDEC_HANDOFF_DIR=$(abspath $(HANDOFF))

define handoff_views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL).gds $(HANDOFF)/qdec.gds
	cp $(FINAL).v $(HANDOFF)/qdec.v
	cp $(FINAL).spef $(HANDOFF)/qdec.spef
	cat flow/constraints/func.sdc flow/constraints/qdec.sdc > $(HANDOFF)/qdec_func.sdc
	cat flow/constraints/shift.sdc flow/constraints/qdec.sdc > $(HANDOFF)/qdec_shift.sdc
	cp flow/setup_stack.py $(HANDOFF)/setup_stack.py
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_SS QDEC_HANDOFF_CORNER=SS run
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_TT QDEC_HANDOFF_CORNER=TT run
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_FF QDEC_HANDOFF_CORNER=FF run
	@$(call handoff_check,$(HANDOFF))
endef

handoff: final
	$(handoff_views)

# The views of the routed database as it stands, without a rebuild
handoff-views:
	$(handoff_views)

# ----------------------------------------------------------------------------
# Checks of the written views
# ----------------------------------------------------------------------------

# Every file present, every port of the netlist in each Liberty and in the
# abstract, and no abstract shape above M7
handoff_check = status=0; \
  for file in $(HANDOFF_FILES); do \
    test -s $(1)/$$file || { echo "FAIL  $$file is missing or empty"; status=1; }; \
  done; \
  ports=$$(sed -n 's/^ *\(input\|output\|inout\) *\(\[[0-9]*:[0-9]*\] *\)\{0,1\}\([A-Za-z_][A-Za-z0-9_]*\);$$/\3/p' $(1)/qdec.v); \
  test -n "$$ports" || { echo "FAIL  qdec.v declares no port"; status=1; }; \
  for port in $$ports; do \
    for corner in SS TT FF; do \
      grep -qE "^ *(pin|bus)\(\"$$port\"\)" $(1)/qdec_$$corner.lib || \
        { echo "FAIL  qdec_$$corner.lib has no pin $$port"; status=1; }; \
    done; \
    grep -qE "^ *PIN $$port(\[[0-9]+\])?$$" $(1)/qdec.lef || { echo "FAIL  qdec.lef has no pin $$port"; status=1; }; \
  done; \
  grep -q '^ *PIN ' $(1)/qdec.lef || { echo "FAIL  qdec.lef has no PIN"; status=1; }; \
  upper_layers=$$(grep -oE '^ *LAYER +(V7|M8|V8|M9|V9|Pad) *;' $(1)/qdec.lef | awk '{print $$2}' | sort -u | xargs); \
  test -z "$$upper_layers" || { echo "FAIL  qdec.lef has shapes on $$upper_layers"; status=1; }; \
  test $$status = 0 && echo "PASS  hand-off views in $(1)"; \
  exit $$status

handoff-check:
	@$(call handoff_check,$(HANDOFF))

# A copy of the views with an M8 shape in the abstract must fail the check
handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	for file in $(filter-out qdec.lef,$(HANDOFF_FILES)); do \
	  ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_FAULT)/$$file || exit 1; \
	done
	sed '/^  OBS$$/a\    LAYER M8 ;\n     RECT  0 0 1.2 1.2 ;' $(HANDOFF)/qdec.lef > $(HANDOFF_FAULT)/qdec.lef
	grep -q 'LAYER M8 ;' $(HANDOFF_FAULT)/qdec.lef
	if ( $(call handoff_check,$(HANDOFF_FAULT)) ) > $(HANDOFF_FAULT)/check.log 2>&1; then \
	  echo "handoff-check-fault: an abstract with an M8 shape passed" >&2; exit 1; fi
	grep '^FAIL  qdec.lef has shapes on M8$$' $(HANDOFF_FAULT)/check.log
