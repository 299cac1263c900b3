# ==============================================================================
# post_global_place.tcl : lift the bank-gap blockages, stitch the chains
# ==============================================================================

# The partial blockages between stacked banks steer global placement only.
# Detailed placement counts a row end or tap inside one as outside its row,
# so they go before the cells are legalized.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr lifted
    }
}
puts "post_global_place: lifted $lifted partial blockages"

source $::env(FLOW_DIR)/scan_stitch.tcl
