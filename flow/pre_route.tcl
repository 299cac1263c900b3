# ==============================================================================
# pre_route.tcl : clock layers before global routing
# ==============================================================================

source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets
