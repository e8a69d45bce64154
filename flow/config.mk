# ============================================================================
# config.mk          OpenROAD flow settings of the qdec block
# ============================================================================

QDEC_FLOW  := $(abspath $(dir $(DESIGN_CONFIG)))
QDEC_ROOT  := $(abspath $(QDEC_FLOW)/..)
QDEC_BUILD ?= $(QDEC_ROOT)/build/flow
export QDEC_FLOW QDEC_BUILD

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = qdec
export DESIGN_NICKNAME = qdec
export PLATFORM        = asap7
export PLATFORM_DIR    = $(QDEC_BUILD)/platform/asap7

export VERILOG_FILES   = $(QDEC_ROOT)/rtl/qdec_pkg.sv \
                         $(filter-out %/qdec_pkg.sv,$(sort $(wildcard $(QDEC_ROOT)/rtl/*.sv)))
export SDC_FILE       ?= $(QDEC_FLOW)/constraints/qdec.sdc

QDEC_MACROS = fakeregfile_64x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(QDEC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(QDEC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register file ships no layout, so its GDS cell stays empty
export GDS_ALLOW_EMPTY = fake.*

# Results repeat at a fixed thread count only, so the count is a setting of
# every stage. Twelve leave three cores of the build machine to the checks.
export NUM_CORES = 12

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# DONT_USE_CELLS is given on make's command line (flow/Makefile), since the platform overwrites it

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS         = -noabc

# The kit's adder map (FAx1, HAxp5) gives slow carry chains at this clock
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen at RTL freeze (commit 4b317a9). floorplan.tcl still derives a
# near-square core at 46% from the synthesized area and reports it beside these.
export QDEC_UTILIZATION  = 46
export QDEC_DIE_AREA     = 0 0 205.308 205.740
export QDEC_CORE_AREA    = 2.160 2.160 203.148 203.580
export PRE_FLOORPLAN_TCL = $(QDEC_FLOW)/floorplan.tcl
export FOOTPRINT_TCL     = $(QDEC_FLOW)/io_pins.tcl

export MACRO_PLACEMENT_TCL = $(QDEC_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

export PDN_TCL = $(QDEC_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export TNS_END_PERCENT        = 100

# One free site beside each cell in legalization: the first routing trial
# (run 8) lost most of its detailed-route time to M2 end-of-line conflicts
# between the pins of abutting cells
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export POST_GLOBAL_PLACE_TCL = $(QDEC_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(QDEC_FLOW)/place_connect.tcl
export QDEC_SCAN_CHAINS      = 16
export QDEC_LINK_SCAN_CHAINS = 2
export QDEC_CHAIN_MAP        = $(REPORTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

include $(QDEC_FLOW)/back.mk
include $(QDEC_FLOW)/route.mk
