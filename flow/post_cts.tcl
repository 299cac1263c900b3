# ==============================================================================
# post_cts.tcl : clock layers and rules, then repair on the built tree
# ==============================================================================

source $::env(FLOW_DIR)/clock_nets.tcl

# ------------------------------------------------------------------------------
# Trunk and leaf routing
# ------------------------------------------------------------------------------
route_clock_nets

# ------------------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------------------
# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Test mode is a constant under case analysis, so repair leaves its net
# alone. Lift the constant for one pass of design repair, so that the net to
# every clock gate's test pin gets a buffer tree within the slew limit.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
