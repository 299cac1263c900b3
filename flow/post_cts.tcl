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

# ------------------------------------------------------------------------------
# Trunk cells clear of the strap stacks
# ------------------------------------------------------------------------------
# Where an M5 strap crosses an M8 strap of its net, the stacked via's M6 pad
# takes the M6 tracks of that spot, so a horizontal M6 run inside the rows of
# an M8 strap pair meets a pad every 5.4 um. A clock gate there had to land
# and lead out its double-spaced trunk on M6 among the pads, which left one
# gcell edge over capacity in runs r19a to r19c. Every cell on a trunk net
# that overlaps those rows therefore moves to the nearest row clear of them,
# and the detailed placement below legalizes it. Repair sizes the clock
# gates, so this comes after it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clearance [expr {round(0.3 * $dbu)}]

set bands {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend bands [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
}
set merged {}
foreach band [lsort -integer -index 0 $bands] {
    lassign $band bottom top
    if {[llength $merged] && $bottom <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
    } else {
        lappend merged $band
    }
}

set moved 0
foreach port {clk_core clk_reg} {
    foreach net [dict get [clock_nets $port] trunk] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isFixed]} continue
            set box [$inst getBBox]
            foreach band $merged {
                lassign $band bottom top
                if {[$box yMax] <= $bottom || [$box yMin] >= $top} continue
                set down [expr {$bottom - [$box yMax]}]
                set up   [expr {$top - [$box yMin]}]
                set shift [expr {abs($down) < abs($up) ? $down : $up}]
                $inst setLocation [$box xMin] [expr {[$box yMin] + $shift}]
                incr moved
                break
            }
        }
    }
}
puts "post_cts: [llength $merged] strap bands, $moved trunk cells moved clear of them"

detailed_placement
check_placement -verbose
