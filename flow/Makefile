# ============================================================================
# Makefile          stages of the qdec block flow
# ============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT       := $(abspath $(FLOW_DIR)/..)
BUILD      ?= $(ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow
KIT        ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
SDC        ?= $(FLOW_DIR)/constraints/qdec.sdc

STAMPS   := $(BUILD)/stamps
RESULTS  := $(BUILD)/results/asap7/qdec/base
REPORTS  := $(BUILD)/reports/asap7/qdec/base
PLATFORM := $(BUILD)/platform/asap7

# The platform's config.mk overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and SDF*/ICG* stay out of synthesis and repair as in the platform.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
         WORK_HOME=$(BUILD) \
         QDEC_BUILD=$(BUILD) \
         SDC_FILE=$(SDC) \
         NUM_CORES=8 \
         DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all platform synth floorplan place picture clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's .hash file is rewritten only when the content of its inputs or
# settings changes, so make's date check on it follows content, not dates.
define content_hash
$(STAMPS)/$(1).hash: FORCE $(filter %.hash,$(2))
	@mkdir -p $(STAMPS)
	@{ for file in $(2); do test -f $$$$file || { echo "missing input $$$$file" >&2; exit 1; }; \
	     printf '%s ' "$$$$file"; sha256sum < $$$$file; done; \
	   printf '%s\n' '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

RTL_FILES    = $(sort $(wildcard $(ROOT)/rtl/*.sv))
KIT_FILES    = $(shell find -L $(KIT) -type f -not -path '*/openlane/*' | sort)
SYNTH_FILES  = $(STAMPS)/platform.hash $(FLOW_DIR)/config.mk $(RTL_FILES) $(SDC) $(FLOW_DIR)/scan_swap.tcl
FLOOR_FILES  = $(STAMPS)/synth.hash $(addprefix $(FLOW_DIR)/,config.mk floorplan.tcl io_pins.tcl macro_place.tcl pdn.tcl)
PLACE_FILES  = $(STAMPS)/floorplan.hash $(addprefix $(FLOW_DIR)/,scan_stitch.tcl place_connect.tcl report_place.tcl)

$(eval $(call content_hash,platform,$(FLOW_DIR)/setup_stack.py $(KIT_FILES),$(KIT)))
$(eval $(call content_hash,synth,$(SYNTH_FILES),$(DONT_USE)))
$(eval $(call content_hash,floorplan,$(FLOOR_FILES),))
$(eval $(call content_hash,place,$(PLACE_FILES),))

# ----------------------------------------------------------------------------
# Seven-layer platform
# ----------------------------------------------------------------------------

platform: $(STAMPS)/platform.done
$(STAMPS)/platform.done: $(STAMPS)/platform.hash
	$(PYTHON_EXE) $(FLOW_DIR)/setup_stack.py $(KIT) $(PLATFORM)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash $(STAMPS)/platform.done
	rm -f $(RESULTS)/clock_period.txt $(STAMPS)/floorplan.done $(STAMPS)/place.done
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) RUN_SCRIPT=$(FLOW_DIR)/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap run
	touch $@

# ----------------------------------------------------------------------------
# Floorplan, macros, pins, taps, power grid and scan swap
# ----------------------------------------------------------------------------

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	rm -f $(STAMPS)/place.done
	$(ORFS) do-floorplan
	touch $@

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	$(ORFS) RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_6_place_timing run
	touch $@

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

PICTURE_ODB ?= $(RESULTS)/3_place.odb
picture:
	$(ORFS) RUN_SCRIPT=$(FLOW_DIR)/picture.tcl RUN_LOG_NAME_STEM=picture \
	        QDEC_PICTURE_ODB=$(PICTURE_ODB) QDEC_PICTURE=$(BUILD)/qdec_layout.png run

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
