# ==============================================================================
# ci_clock_trunk_off_layer.tcl : routed layout with a trunk wire on M3
# ==============================================================================
# Run in the router with ODB (a routed layout), FLOW_DIR and OUT in the
# environment. The first trunk net of clk_core that a cell drives gets a 6 um
# M3 jog next to its driver, which is no via stack to a pin.

read_db $::env(ODB)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_nets.tcl

set driver "NULL"
foreach net [dict get [clock_nets clk_core] trunk] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} break
}
if {$driver eq "NULL"} { error "ci_clock_trunk_off_layer.tcl: no trunk net driven by a cell" }
lassign [$driver getAvgXY] found x y
set layer [[ord::get_db_tech] findLayer M3]

set wire [$net getWire]
if {$wire eq "NULL"} { error "ci_clock_trunk_off_layer.tcl: [$net getName] is not routed" }
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 6000}]
$encoder end
puts "trunk net [$net getName] has an M3 jog at ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"

write_db $::env(OUT)
