# ==============================================================================
# macros.tcl : SRAM placement by region
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# The one instance of a master whose name matches the pattern.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macros.tcl: [llength $found] instances of $master match $pattern" }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# R0 keeps the pins on the left edge and MY turns them to the right. The lower
# left corner snaps down onto the site grid and the M3 tracks in x, and onto
# the rows and the M4 tracks in y (2.16 um), because the pins lie on M4 at
# the track offset from the macro's origin and are otherwise not reached.
proc put_macro {inst x y orientation} {
    set x [expr {floor($x / 0.108 + 1e-6) * 0.108}]
    set y [expr {floor($y / 2.16 + 1e-6) * 2.16}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Moves a macro right until a VSS and VDD strap pair lies half a micron inside
# its left supply pins. The narrow tuning and Alloc-ID banks then take two
# whole pairs, where a free position can leave one net a single strap.
proc on_strap_pair {x} {
    set pitch  $::env(PDN_STRAP_PITCH)
    set first  [expr {$::env(FLOORPLAN_MARGIN) + $::env(PDN_STRAP_OFFSET) - 0.06}]
    set target [expr {$first - ($x + 0.048 + 0.5)}]
    expr {$x + ($target - floor($target / $pitch) * $pitch)}
}

# ------------------------------------------------------------------------------
# Core outline
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/geometry.tcl
lassign [l_outline] width height notch_x notch_y
set margin   $::env(FLOORPLAN_MARGIN)
set left     $margin
set bottom   [expr {ceil($margin / 2.16 - 1e-6) * 2.16}]
set right    [expr {$width - $margin}]
set top      [expr {$height - $margin}]
set arm_top  [expr {$notch_y - $margin}]
set notch_left $notch_x

# ------------------------------------------------------------------------------
# Bottom arm: bitmap columns
# ------------------------------------------------------------------------------
# Each column stacks its even bank at the bottom and its odd bank against the
# top of the arm. Engine regions 0/1 and 2/3 lie between the columns that they
# read, so c0 and c2 face right and c1 and c3 face left.
lassign [macro_size [find_macro fakeram7_64x256 *bitmap_c0_even*]] bitmap_width bitmap_height
set engine_width [expr {($right - $notch_left) - 2 * $bitmap_width}]
set odd_bottom   [expr {$arm_top - $bitmap_height}]

set column_x [dict create \
    0 $left \
    1 [expr {$left + $bitmap_width + $engine_width}] \
    2 [expr {$right - 2 * $bitmap_width - $engine_width}] \
    3 [expr {$right - $bitmap_width}]]
set column_facing [dict create 0 MY 1 R0 2 MY 3 R0]

foreach channel {0 1 2 3} {
    set x [dict get $column_x $channel]
    set orientation [dict get $column_facing $channel]
    put_macro [find_macro fakeram7_64x256 *bitmap_c${channel}_even*] $x $bottom     $orientation
    put_macro [find_macro fakeram7_64x256 *bitmap_c${channel}_odd*]  $x $odd_bottom $orientation
}

# ------------------------------------------------------------------------------
# Upper arm: Alloc-ID and tuning banks against the top edge
# ------------------------------------------------------------------------------
# The Alloc-ID banks sit back to back beside the request unit at the left edge,
# even facing the request logic and odd facing the centre. The tuning banks sit
# back to back above the centre of the bottom arm. Each pair keeps a gap for
# the rows' halo.
set request_width 36.0
set pair_gap      2.16
set alloc_even [find_macro fakeram_256x64 *alloc_even*]
set alloc_odd  [find_macro fakeram_256x64 *alloc_odd*]
lassign [macro_size $alloc_even] alloc_width alloc_height
set alloc_x [on_strap_pair [expr {$left + $request_width}]]
put_macro $alloc_even $alloc_x [expr {$top - $alloc_height}] R0
put_macro $alloc_odd  [on_strap_pair [expr {$alloc_x + $alloc_width + $pair_gap}]] [expr {$top - $alloc_height}] MY

set tune_even [find_macro fakeram7_256x34 *tune_even*]
set tune_odd  [find_macro fakeram7_256x34 *tune_odd*]
lassign [macro_size $tune_even] tune_width tune_height
set centre_x [expr {(([dict get $column_x 1] + $bitmap_width) + [dict get $column_x 2]) / 2.0}]
set tune_x [on_strap_pair [expr {$centre_x - $tune_width - $pair_gap / 2}]]
put_macro $tune_even $tune_x [expr {$top - $tune_height}] R0
put_macro $tune_odd  [on_strap_pair [expr {$tune_x + $tune_width + $pair_gap}]] [expr {$top - $tune_height}] MY

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %-40s %-3s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
