# ==============================================================================
# pre_route.tcl : clock layers and layer adjustment before global routing
# ==============================================================================

source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets

# ------------------------------------------------------------------------------
# Layer adjustment
# ------------------------------------------------------------------------------
# The platform takes a quarter off every layer for what the global router
# does not see. Only M2 serves the cells' pins. In the routed layout of run
# r07 the signal vias landing on a layer took at most this share of any
# 10 um tile's track length: M2 13.3%, M3 7.8%, M4 7.1%, M5 4.7%, M6 5.8% and
# M7 2.4%. The power stacks are blockages that the router counts already.
# M2 keeps the platform's quarter, and the layers above keep a tenth, which
# covers their landings with room to spare.
set_global_routing_layer_adjustment M3-M7 0.10

# ------------------------------------------------------------------------------
# Repair after global routing
# ------------------------------------------------------------------------------
# The flow's repair after global routing calls its helper, which gives setup
# and hold repair one margin. For this stage the helper runs the split repair.
source $::env(FLOW_DIR)/repair.tcl
proc ::repair_timing_helper {args} { repair_setup_then_hold }
