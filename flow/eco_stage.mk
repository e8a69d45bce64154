# ============================================================================
# eco_stage.mk          functional ECO stage and finish, variant eco
# ============================================================================

ECO_VARIANT  = eco
ECO_FLOW     = $(abspath $(BUILD))/flow
ECO_START    = $(ECO_FLOW)/results/asap7/qdec/base
ECO_RESULTS  = $(ECO_FLOW)/results/asap7/qdec/$(ECO_VARIANT)
ECO_STAMPS   = $(ECO_FLOW)/stamps
ECO_EDITS    = $(CURDIR)/flow/eco_edits.tcl
ECO_CORES    = 8

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(ECO_FLOW) \
             QDEC_BUILD=$(ECO_FLOW) \
             SDC_FILE=$(CURDIR)/flow/constraints/qdec.sdc \
             FLOW_VARIANT=$(ECO_VARIANT) \
             NUM_CORES=$(ECO_CORES) \
             DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco FORCE

# ----------------------------------------------------------------------------
# Content stamp
# ----------------------------------------------------------------------------

# As in the flow's stamps, the .hash file is rewritten only when the content of
# an input changes. The release 1.1 database is an input, not a target, so a
# stale or missing one stops the stage instead of rebuilding release 1.1.
ECO_FILES = $(addprefix $(ECO_START)/,6_final.odb 6_final.sdc 6_final.spef) \
            $(ECO_EDITS) \
            $(addprefix $(CURDIR)/flow/,function_eco.tcl eco_stage.mk config.mk route.mk \
                                        grt_layers.tcl layer_rc.tcl cells.mk)

$(ECO_STAMPS)/function_eco.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ for file in $(ECO_FILES); do test -f $$file || { echo "missing input $$file" >&2; exit 1; }; \
	     name=$${file#$(ECO_FLOW)/}; name=$${name#$(CURDIR)/}; \
	     printf '%s ' "$$name"; sha256sum < $$file; done; \
	   printf '%s\n' '$(DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "function_eco: inputs changed"; fi

# ----------------------------------------------------------------------------
# Stage, finish and GDS
# ----------------------------------------------------------------------------

# function_eco.tcl writes 5_route.odb and 5_route.sdc of the variant, which the
# flow's finishing steps read as they do for the base
eco: $(ECO_STAMPS)/function_eco.done
$(ECO_STAMPS)/function_eco.done: $(ECO_STAMPS)/function_eco.hash
	rm -f $@
	rm -rf $(ECO_RESULTS)
	$(ECO_ORFS) RUN_SCRIPT=$(CURDIR)/flow/function_eco.tcl RUN_LOG_NAME_STEM=5_4_function_eco \
	  QDEC_ECO_START=$(ECO_START) QDEC_ECO_EDITS=$(ECO_EDITS) run
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	touch $@
