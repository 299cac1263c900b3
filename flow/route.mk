# ==============================================================================
# route.mk : routing, fill and final report settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_route.tcl

# Detailed routing starts only when global routing leaves no more overflow
# than this, in tracks, and the slow-corner setup slack is no worse than this,
# in ps.
export ROUTE_GATE_OVERFLOW = 0
export ROUTE_GATE_SLACK    = -60

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
