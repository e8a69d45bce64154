# ============================================================================
# eco_function.mk    synthesis of the patched RTL
# ============================================================================

.PHONY: eco-synth

# The patched tree's own flow/Makefile runs its synthesis stage, settings and
# don't-use list included, into a build folder of its own. Its content stamps
# skip the stage while the patched RTL and settings are unchanged, even when
# the tree is copied again.
ECO_SYNTH := $(BUILD)/eco/synth
eco-synth: eco-tree
	TMPDIR=/tmp $(MAKE) --no-print-directory -f $(BUILD)/eco/tree/flow/Makefile synth \
	  BUILD=$(abspath $(ECO_SYNTH))
