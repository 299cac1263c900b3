# ==============================================================================
# place.mk : placement and repair settings
# ==============================================================================

# Cells fill about a quarter of the area that the macros leave, so a low
# target density spreads the engine regions instead of packing them against
# the bank pins.
export PLACE_DENSITY         = 0.45
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
