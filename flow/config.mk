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
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/$(DESIGN_NAME).v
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
# Standard-cell area after the scan swap, from `make cell-area` on the
# netlist at WINDOW_SLOTS = 128. The outline step adds the macros' area from
# their LEF and sizes the L-shaped core for the utilization below.
#   netlist standard cells           6717.4 um2
#   scan swap of 8212 flops          +598.7 um2
#   cells after the scan swap        7316.1 um2
#   twelve macros                   14603.7 um2
#   L-shaped core at 47%            46638 um2
export FLOORPLAN_NETLIST_AREA = 6717.4
export FLOORPLAN_SCAN_AREA    = 598.7
export FLOORPLAN_UTILIZATION  = 0.47
export FLOORPLAN_ASPECT       = 1.6
export FLOORPLAN_NOTCH_WIDTH  = 0.35
export FLOORPLAN_NOTCH_DEPTH  = 0.40
export FLOORPLAN_MARGIN       = 1.08

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# The M5 straps run in VSS and VDD pairs at this pitch, the first centred at
# this offset from the core's left edge. Macro placement reads them too.
export PDN_STRAP_PITCH  = 5.4
export PDN_STRAP_OFFSET = 0.30

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------
include $(FLOW_DIR)/place.mk
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
