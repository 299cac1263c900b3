# ==============================================================================
# config.mk : layout settings for grant_scheduler
# ==============================================================================

export DESIGN_NAME     = grant_scheduler
export DESIGN_NICKNAME = grant_scheduler
export PLATFORM        = asap7

export PROJECT_DIR     := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR        = $(PROJECT_DIR)/flow

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/flow/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/constraints/flow.sdc

export SRAMS           = fakeram_256x64 fakeram7_256x34 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT is the base flavour and gives the flops and clock buffers.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Cell area after scan, from the estimate until the first synthesis measures it.
export FLOORPLAN_CELL_AREA   = 6500
export FLOORPLAN_UTILIZATION = 0.47
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_NOTCH_WIDTH = 0.35
export FLOORPLAN_NOTCH_DEPTH = 0.40
export FLOORPLAN_MARGIN      = 1.08

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
