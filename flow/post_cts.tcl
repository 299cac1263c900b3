# ==============================================================================
# post_cts.tcl : clock layers and rules, then repair on the built tree
# ==============================================================================

source $::env(FLOW_DIR)/clock_nets.tcl

# ------------------------------------------------------------------------------
# Bitmap bank clocks
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/macro_clock.tcl

# ------------------------------------------------------------------------------
# Trunk and leaf routing
# ------------------------------------------------------------------------------
route_clock_nets

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/scan_reorder.tcl

# ------------------------------------------------------------------------------
# Constraints against the tree
# ------------------------------------------------------------------------------
# Port budgets follow the mean arrival of the built tree, so the constraints
# are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/repair.tcl
repair_setup_then_hold

# ------------------------------------------------------------------------------
# Test-mode tree
# ------------------------------------------------------------------------------
# Test mode is a constant under case analysis, so timing repair takes its
# buffers out again. Lift the constant for one pass of design repair, with a
# margin for the routed wire, then hold the tree so that later repair leaves
# the net to every clock gate's test pin within the slew limit.
# Parasitics are estimated again once the constant is lifted, because a net
# that was constant when they were last estimated has no wire load.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

set tree_nets [list [get_nets -of_objects [get_ports test_mode]]]
set tree_cells {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    foreach pin [get_pins -quiet -of_objects [lindex $tree_nets $index] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} continue
        lappend tree_cells $cell
        lappend tree_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
}
set_dont_touch $tree_nets
set_dont_touch $tree_cells
puts "post_cts: test-mode tree of [llength $tree_cells] buffers held"

detailed_placement
check_placement -verbose
