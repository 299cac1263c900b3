# ==============================================================================
# keepout.tcl : notch blockages for the neighbour's PCS
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The die polygon already keeps rows out of the notch. Blockages on every metal
# keep the router and the grid out as well.
source $::env(FLOW_DIR)/geometry.tcl
lassign [lmap value [l_outline] { expr {round($value * $dbu)} }] width height notch_x notch_y
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $notch_x $notch_y $width $height
}
odb::dbBlockage_create $block $notch_x $notch_y $width $height
