# ==============================================================================
# post_global_place.tcl : scan stitch after global placement
# ==============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl
