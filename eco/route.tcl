# ==============================================================================
# route.tcl : incremental routing of the changed nets
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# Trunk rule and layer ranges of the clock nets, and the flow's adjustments
source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

set nets {}
set listing [open $::env(TOUCHED)]
foreach line [split [read $listing] \n] {
    lassign [split $line " "] kind name
    if {$kind eq "net"} { lappend nets $name }
}
close $listing

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The router starts from the guides of the layout, and routes again only the
# nets that change after the start. The ECO's edits were made in earlier
# stages, so each changed net loses its wires and has one pin connected again,
# which marks it for the incremental pass.
global_route -start_incremental
set rerouted 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(CONGESTION)
puts "route: $rerouted nets routed again"

# ------------------------------------------------------------------------------
# Detailed route, with antenna repair as in the flow
# ------------------------------------------------------------------------------
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_REPORT)]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)
