# ==============================================================================
# post_floorplan.tcl : notch keep-out and scan swap
# ==============================================================================

source $::env(FLOW_DIR)/keepout.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/engine_regions.tcl
