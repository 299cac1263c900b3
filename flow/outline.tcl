# ==============================================================================
# outline.tcl : L-shaped die and core from the area budget
# ==============================================================================

# ------------------------------------------------------------------------------
# Area budget
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

set cell_area   [expr {$::env(FLOORPLAN_NETLIST_AREA) + $::env(FLOORPLAN_SCAN_AREA)}]
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set notch_width $::env(FLOORPLAN_NOTCH_WIDTH)
set notch_depth $::env(FLOORPLAN_NOTCH_DEPTH)
set margin      $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# Die width is aspect times its height, and the upper-right notch takes
# notch_width of the width by notch_depth of the height. The core is the die
# less the margin all round, and the height is solved so that the L-shaped
# core holds the target area. Edges snap to two rows and ten sites.
set row_pair 0.54
proc snap {value step} { expr {round($value / $step) * $step} }

set height [expr {sqrt($core_target / ($aspect * (1.0 - $notch_width * $notch_depth)))}]
for {set pass 0} {$pass < 20} {incr pass} {
    set width   [expr {$aspect * $height}]
    set notch_x [expr {$width * (1.0 - $notch_width)}]
    set notch_y [expr {$height * (1.0 - $notch_depth)}]
    set core    [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
    set height  [expr {$height * sqrt($core_target / $core)}]
}
set height  [snap $height $row_pair]
set width   [snap [expr {$aspect * $height}] $row_pair]
set notch_x [snap [expr {$width * (1.0 - $notch_width)}] $row_pair]
set notch_y [snap [expr {$height * (1.0 - $notch_depth)}] $row_pair]

set die [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]
set core [list $margin $margin  [expr {$width - $margin}] $margin  [expr {$width - $margin}] $inner_y \
               $inner_x $inner_y  $inner_x [expr {$height - $margin}]  $margin [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($inner_y - $margin) + ($inner_x - $margin) * ($height - $margin - $inner_y)}]

puts [format "outline: die %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]
puts [format "outline: core %.0f um2 for %.0f um2 of cells and %.0f um2 of macros at %.0f%%" \
          $core_area $cell_area $macro_area [expr {100.0 * $utilization}]]

# The stock floorplan step reads these two right after this hook.
set ::env(DIE_AREA)  $die
set ::env(CORE_AREA) $core
