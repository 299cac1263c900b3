# ==============================================================================
# route.tcl : routing of the changed nets alone, on M2 to M5
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Layer ranges of the flow, and the clock nets' own
source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10

set changed {}
set listing [open $::env(TOUCHED)]
foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} { dict set changed [string trim $line] 1 }
}
close $listing

# ------------------------------------------------------------------------------
# Every other net is held
# ------------------------------------------------------------------------------
# The router routes no net under dont_touch and lays no wire over one, so
# the wires of the release 1.2 layout stay exactly where they are. The flags
# that the database had are put back before it is written.
set held_before {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_before $net }
    if {![dict exists $changed [$net getName]]} { $net setDoNotTouch 1 }
}

# ------------------------------------------------------------------------------
# Global route of the changed nets
# ------------------------------------------------------------------------------
# The fix's signal layers are M2 to M5, with M1 for the ways into pins, so
# that the clock trunks on M6 and M7 and the straps on M8 and M9 are not
# touched. Each changed net loses its wires and has a pin connected again,
# which marks it for the incremental pass.
global_route -start_incremental
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { error "route.tcl: $name is no signal net" }
    set_net_routing -layers M2-M5 [get_nets [$net getName]]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}
global_route -end_incremental -congestion_report_file $::env(CONGESTION)
puts "route: [dict size $changed] nets routed again"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# Antennas are cured with metal alone and no repeater is placed, since the
# change may add no cell.
detailed_route -droute_end_iter 64 -verbose 1 -no_timing -bridge_antennas -output_drc $::env(DRC_REPORT)

foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach net $held_before { $net setDoNotTouch 1 }

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "route.tcl: $cells_before cells before routing, $cells_after after" }
write_db $::env(OUT_ODB)
