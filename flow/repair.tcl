# ==============================================================================
# repair.tcl : setup repair, then hold repair that keeps setup margin
# ==============================================================================

# Setup repair aims at zero slack, as the stock helper does. Hold repair then
# keeps HOLD_REPAIR_SETUP_MARGIN of setup slack on every path that it touches,
# so that a hold buffer on a shared input net cannot take a port path near
# zero once the routed wires replace the estimates.
proc repair_setup_then_hold {} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
    repair_timing -hold -setup_margin $::env(HOLD_REPAIR_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
