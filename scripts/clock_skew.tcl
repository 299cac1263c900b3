# ==============================================================================
# clock_skew.tcl : tree skew, port-register arrival and clock transition
# ==============================================================================
# Run in the router with ODB, SDC, LIBS (one corner), CORNER, PLATFORM_DIR,
# FLOW_DIR and PARASITICS (placement, global_routing, or spef with SPEF) in the
# environment. Prints one line per failed item and ends in an error if any.

set skew_limit       80.0
set port_limit       40.0
set transition_limit 80.0

# Ports whose first or last registers must arrive near the mean, by clock.
set port_groups {
    clk_core {req_valid req_data* req_ready gnt*_valid gnt*_data* gnt*_ready gnt_frame_* burst*}
    clk_reg  {cfg_*}
}

set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "spef"} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -$::env(PARASITICS)
}
source $::env(FLOW_DIR)/clock_nets.tcl
puts "corner $::env(CORNER), $::env(ODB), parasitics $::env(PARASITICS)"

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Rising-edge arrival at a clock pin, midway between early and late, in ps.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} { return "" }
    expr {($early + $late) / 2.0}
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# Clock pins of the registers that take data from, or give data to, the ports.
proc port_register_pins {patterns} {
    set found [dict create]
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} {
                foreach pin [get_fanout -from $port -endpoints_only -trace_arcs enabled] {
                    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"]
                    foreach item $clock_pin { dict set found [get_full_name $item] $item }
                }
            } else {
                foreach pin [get_fanin -to $port -startpoints_only -trace_arcs enabled] {
                    if {[get_property $pin is_register_clock] in {1 true}} { dict set found [get_full_name $pin] $pin }
                }
            }
        }
    }
    dict values $found
}

# ------------------------------------------------------------------------------
# Skew and port registers by clock
# ------------------------------------------------------------------------------
foreach {clock patterns} $port_groups {
    set flop_times {}
    set all_times  {}
    set macro_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set time [arrival $pin]
        if {$time eq ""} { fail "$clock: no arrival at [get_full_name $pin]"; continue }
        lappend all_times $time
        if {[is_macro_pin $pin]} { lappend macro_times [list [get_full_name $pin] $time] } else { lappend flop_times $time }
    }
    if {![llength $flop_times]} { fail "$clock: no register clock pins"; continue }

    set mean  [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
    set early [tcl::mathfunc::min {*}$all_times]
    set late  [tcl::mathfunc::max {*}$all_times]
    set skew  [expr {$late - $early}]
    puts [format "%-8s %5d sinks  mean %6.1f ps  earliest %6.1f  latest %6.1f  skew %5.1f ps" \
              $clock [llength $all_times] $mean $early $late $skew]
    if {$skew > $skew_limit} { fail [format "%s: skew %.1f ps over %.0f ps" $clock $skew $skew_limit] }

    foreach entry $macro_times {
        lassign $entry name time
        puts [format "         macro %-44s %+6.1f ps from the mean" $name [expr {$time - $mean}]]
    }

    set port_pins [port_register_pins $patterns]
    if {![llength $port_pins]} { fail "$clock: no port registers found" }
    set worst 0.0
    set late_pins 0
    foreach pin $port_pins {
        set time [arrival $pin]
        if {$time eq ""} { fail "$clock: no arrival at port register [get_full_name $pin]"; continue }
        set offset [expr {$time - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $port_limit} {
            incr late_pins
            if {$late_pins <= 10} { fail [format "%s: port register %s %+.1f ps from the mean" $clock [get_full_name $pin] $offset] }
        }
    }
    puts [format "%-8s %5d port registers, worst %+.1f ps from the mean, %d over %.0f ps" \
              $clock [llength $port_pins] $worst $late_pins $port_limit]
    if {$late_pins > 10} { fail "$clock: [expr {$late_pins - 10}] more port registers over the limit" }
}

# ------------------------------------------------------------------------------
# Clock transition
# ------------------------------------------------------------------------------
set worst_transition 0.0
set slow_pins 0
foreach port {clk_core clk_reg} {
    foreach net [concat {*}[dict values [clock_nets $port]]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst_transition [expr {max($worst_transition, $slew)}]
            if {$slew > $transition_limit} {
                incr slow_pins
                if {$slow_pins <= 10} { fail [format "transition %.1f ps at %s" $slew [get_full_name $pin]] }
            }
        }
    }
}
puts [format "clock transition worst %.1f ps, %d pins over %.0f ps" $worst_transition $slow_pins $transition_limit]

if {$failures} { error "clock_skew: $failures items failed" }
puts "clock_skew: all items passed"
