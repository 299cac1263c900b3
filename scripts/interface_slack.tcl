# ==============================================================================
# interface_slack.tcl : port interface setup slack and input hold buffers
# ==============================================================================
# Run in the router with ODB, SDC, LIBS (slow corner), PLATFORM_DIR, MARGIN
# (ps) and REPORT in the environment, and SPEF for a routed layout. Without
# SPEF the wires are estimated from placement.

set report [open $::env(REPORT) w]
proc say {text} { puts $::report $text; puts $text }

set failures 0
proc fail {text} { incr ::failures; say "FAIL $text" }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set wires "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}
set time_scale [sta::unit_scale time]
proc ps {value} { expr {$value * $::time_scale / 1e-12} }
set margin $::env(MARGIN)

say "database $::env(ODB)"
say "wires    $wires"
say "margin   $margin ps"

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
set interfaces {
    "request stream"           {req_valid req_data[*]}
    "grant ready and frame"    {gnt*_ready gnt_frame_start gnt_frame_index[*]}
    "burst feedback"           {burst*_valid burst*_data[*]}
    "register port"            {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
}

# Worst setup path from a set of ports as {slack endpoint}, or {} if none.
proc worst_from {ports} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [ps [get_property $path slack]] [get_full_name [get_property $path endpoint]]
}

# ------------------------------------------------------------------------------
# Hold buffers on input nets
# ------------------------------------------------------------------------------
# The nets from an input port through buffers and inverters up to the first
# logic cell are shared by every path of that input. A hold buffer on them
# delays all of those paths.
proc input_tree {port} {
    set nets [get_nets -quiet -of_objects $port]
    set holds {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
            if {[string match hold* [get_full_name $cell]]} { lappend holds $cell }
            lappend nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $holds
}

say ""
say [format "%-24s %8s %7s  %s" interface "WNS(ps)" "holds" "worst endpoint"]
foreach {name patterns} $interfaces {
    set ports [get_ports $patterns]
    if {![llength $ports]} { fail "$name: no port matches $patterns"; continue }
    set worst [worst_from $ports]
    if {![llength $worst]} { fail "$name: no constrained setup path"; continue }
    lassign $worst slack endpoint

    set holds {}
    foreach port $ports { lappend holds {*}[input_tree $port] }
    say [format "%-24s %8.1f %7d  %s" $name $slack [llength $holds] $endpoint]

    # A hold buffer on an input's shared nets may not take any path through
    # it below the margin that hold repair keeps.
    foreach cell $holds {
        set through [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] \
                         -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {![llength $through]} continue
        set held [ps [get_property [lindex $through 0] slack]]
        if {$held < $margin} {
            fail [format "%s: hold buffer %s on an input net leaves %.1f ps of setup, under %.1f" \
                      $name [get_full_name $cell] $held $margin]
        }
    }
}

close $report
if {$failures} { error "interface_slack: $failures failures" }
puts "interface_slack: report in $::env(REPORT)"
