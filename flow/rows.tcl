# ==============================================================================
# rows.tcl : bank-gap row cuts, then taps and end caps
# ==============================================================================

# ------------------------------------------------------------------------------
# Bank gaps
# ------------------------------------------------------------------------------
# The gap between a column's two banks is the only place where M2 and M4 can
# cross the column. Cells placed there took its tracks for their own pins and
# left global routing with overflow, so the gap holds no rows.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

proc bank_box {channel parity} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*bitmap_c${channel}_${parity}*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "rows.tcl: no bank ${parity} for channel ${channel}"
}

set removed 0
foreach channel {0 1 2 3} {
    set even [bank_box $channel even]
    set odd  [bank_box $channel odd]
    set gap_left   [expr {[$even xMin] - $halo}]
    set gap_right  [expr {[$even xMax] + $halo}]
    set gap_bottom [$even yMax]
    set gap_top    [$odd yMin]

    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $gap_bottom || [$box yMax] > $gap_top} continue
        if {[$box xMax] <= $gap_left || [$box xMin] >= $gap_right} continue

        set site       [$row getSite]
        set site_width [$site getWidth]
        set name       [$row getName]
        set orient     [$row getOrient]
        set direction  [$row getDirection]
        set spacing    [$row getSpacing]
        lassign [$row getOrigin] x y
        set sites      [$row getSiteCount]
        set row_right  [expr {$x + $sites * $spacing}]
        odb::dbRow_destroy $row
        incr removed

        set left_sites [expr {($gap_left - $x) / $spacing}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_l $site $x $y $orient $direction $left_sites $spacing
        }
        set right_x     [expr {$x + int(ceil(double($gap_right - $x) / $spacing)) * $spacing}]
        set right_sites [expr {($row_right - $right_x) / $spacing}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_r $site $right_x $y $orient $direction $right_sites $spacing
        }
    }
}
puts "rows.tcl: cut $removed rows at the bank gaps"

# ------------------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------------------
# The tap cell serves as the end cap too. Rows are cut around the macros here.
tapcell -distance 25 \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master  $::env(TAP_CELL_NAME) \
        -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
        -halo_width_y   $::env(MACRO_ROWS_HALO_Y)
