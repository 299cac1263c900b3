# ==============================================================================
# trunk_fix.tcl : nets beside clock trunks routed again below M6
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

# The router keeps a trunk's double spacing when it routes the trunk, but not
# when it routes another net beside a trunk that stays in place. Each net that
# the trunk spacing check found too close is routed again on M2 to M5.
set nets {}
set listing [open $::env(OFFENDERS)]
foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} { lappend nets [string trim $line] }
}
close $listing

set clock_set [dict create]
foreach port {clk_core clk_reg} {
    set tree [clock_nets $port]
    foreach net [concat [dict get $tree trunk] [dict get $tree leaf]] { dict set clock_set [$net getName] 1 }
}
foreach name $nets {
    if {[dict exists $clock_set $name]} { error "trunk_fix.tcl: clock net $name lies beside a trunk" }
}

if {[llength $nets]} {
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} { error "trunk_fix.tcl: $name is no signal net" }
        set_net_routing -layers M2-M5 [get_nets [$net getName]]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)
}
puts "trunk_fix: [llength $nets] nets routed again on M2 to M5: $nets"
write_db $::env(OUT_ODB)
