# ==============================================================================
# post_global_place.tcl : scan stitch after global placement
# ==============================================================================

source $::env(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Engine regions
# ------------------------------------------------------------------------------
# The regions only steer global placement. Repair and clock buffers join no
# group, so the regions go before they are added, and legalization may then
# put them next to the cells they serve.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    puts "post_global_place: region [$region getName] removed"
    odb::dbRegion_destroy $region
}
