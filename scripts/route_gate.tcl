# ==============================================================================
# route_gate.tcl : global route result before detailed routing
# ==============================================================================
# Run in the router with ODB, SDC, SLOW_LIBS, PLATFORM_DIR, CONGESTION (the
# global router's congestion report), GRT_LOG, ROUTE_GATE_SLACK and
# ROUTE_GATE_OVERFLOW in the environment. Ends in an error when more overflow
# remains or setup at the slow corner is further from met than the gate
# allows.

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# ------------------------------------------------------------------------------
# Overflow
# ------------------------------------------------------------------------------
foreach name {CONGESTION GRT_LOG} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}
set allowed_overflow $::env(ROUTE_GATE_OVERFLOW)
if {$allowed_overflow == 0 && [file exists $::env(CONGESTION)] && [file size $::env(CONGESTION)] > 0} {
    fail "the congestion report lists overflow: $::env(CONGESTION)"
}
if {[file exists $::env(GRT_LOG)]} {
    set channel [open $::env(GRT_LOG)]
    set text [read $channel]
    close $channel
    if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> max_horizontal max_vertical overflow]} {
        fail "no overflow total in $::env(GRT_LOG)"
    } elseif {$overflow > $allowed_overflow} {
        fail "global routing left $overflow overflow, gate $allowed_overflow"
    } else {
        puts "global route overflow $overflow, gate $allowed_overflow"
    }
}

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
set slack [worst_slack -max]
puts [format "global route setup wns %.1f ps, gate %.1f ps" $slack $::env(ROUTE_GATE_SLACK)]
if {$slack < $::env(ROUTE_GATE_SLACK)} { fail [format "setup wns %.1f ps is below the gate" $slack] }

if {[llength $failures]} { error "route_gate: [llength $failures] items failed, detailed routing not started" }
puts "route_gate: detailed routing may start"
