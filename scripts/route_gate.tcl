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
# The router writes its congestion report only where overflow remains, so
# the report may be absent, but only after a run that asked for it.
if {![file exists $::env(GRT_LOG)]} { fail "no file $::env(GRT_LOG)" }
set allowed_overflow $::env(ROUTE_GATE_OVERFLOW)
if {$allowed_overflow == 0 && [file exists $::env(CONGESTION)] && [file size $::env(CONGESTION)] > 0} {
    fail "the congestion report lists overflow: $::env(CONGESTION)"
}
if {[file exists $::env(GRT_LOG)]} {
    set channel [open $::env(GRT_LOG)]
    set text [read $channel]
    close $channel
    set report_tail [join [lrange [file split $::env(CONGESTION)] end-2 end] /]
    if {![regexp -- "-congestion_report_file \\S*/[string map {. \\.} $report_tail]\\s" $text]} {
        fail "the global route of $::env(GRT_LOG) did not write its report to $::env(CONGESTION)"
    }
    if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> max_horizontal max_vertical overflow]} {
        fail "no overflow total in $::env(GRT_LOG)"
    } elseif {$overflow > $allowed_overflow} {
        fail "global routing left $overflow overflow, gate $allowed_overflow"
    } else {
        puts "global route overflow $overflow, gate $allowed_overflow"
    }

    # Repair after global routing routes again incrementally, and reports
    # what it leaves only in a line of its own.
    set after [string range $text [string first "Final congestion report" $text] end]
    foreach {line edges tracks} [regexp -all -inline {(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $after] {
        if {$tracks > $allowed_overflow} {
            fail "routing after repair left $tracks overflow tracks on $edges gcell edges, gate $allowed_overflow"
        }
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
