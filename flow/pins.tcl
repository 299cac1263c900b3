# ==============================================================================
# pins.tcl : block pins by edge and interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Ports whose names match any pattern, buses in bit order.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    if {![llength $names]} { error "pins.tcl: no port matches $patterns" }
    set keyed [lmap name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { list $base $bit $name } else { list $name -1 $name }
    }]
    lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] { lindex $entry 2 }
}

# Spreads pins evenly on the layer's tracks along one stretch of an edge. Each
# pin is one track wide, the only width of the layer's width table that fits,
# and 0.192 um deep, which meets the minimum area and lets the router reach a
# pin near the notch by a via clear of the notch's blockage. The router counts
# the notch as one wide blockage, so a pin on one of its edges stands two track
# pitches inside the die, which the spacing to wide metal (72 nm) needs, and
# the neighbour's wire crosses that gap.
proc spread_pins {names layer edge position from to} {
    set count [llength $names]
    set step  [expr {($to - $from) / double($count)}]
    set pitch 0.048
    set offset 0.012
    set width 0.024
    set depth 0.192
    set inset [expr {$depth / 2.0}]
    set recess [expr {[string match notch_* $edge] ? 0.096 : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            left         { set location [list [expr {$position + $inset}] $along]; set size [list $depth $width] }
            bottom       { set location [list $along [expr {$position + $inset}]]; set size [list $width $depth] }
            notch_left   { set location [list [expr {$position - $recess - $inset}] $along]; set size [list $depth $width] }
            notch_bottom { set location [list $along [expr {$position - $recess - $inset}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
source $::env(FLOW_DIR)/geometry.tcl
lassign [l_outline] width height notch_x notch_y
set margin $::env(FLOORPLAN_MARGIN)
set bitmap_width 33.25

# ------------------------------------------------------------------------------
# Left edge: register port, clocks and resets, request stream, test
# ------------------------------------------------------------------------------
# The bottom arm's left edge is taken by bitmap column c0, so the left pins
# use the upper arm, register port at the top.
set left_groups [list \
    [ports_matching {cfg_ack cfg_rdata*}] \
    [ports_matching {cfg_req cfg_write cfg_addr* cfg_wdata*}] \
    [ports_matching {clk_reg rst_reg_n}] \
    [ports_matching {clk_core rst_core_n}] \
    [ports_matching {req_ready}] \
    [ports_matching {req_valid req_data*}] \
    [ports_matching {scan_en test_mode scan_in*}] \
    [ports_matching {scan_out*}]]
set left_names [concat {*}[lreverse $left_groups]]
spread_pins $left_names M4 left 0.0 [expr {$notch_y + 2 * $margin}] [expr {$height - 2 * $margin}]

# ------------------------------------------------------------------------------
# Bottom edge: grant streams under the centre
# ------------------------------------------------------------------------------
set centre_left  [expr {$margin + $width - $notch_x}]
set centre_right $notch_x
set grant_names [concat \
    [ports_matching {gnt0_*}] [ports_matching {gnt1_*}] \
    [ports_matching {gnt_frame_start gnt_frame_index*}] \
    [ports_matching {gnt2_*}] [ports_matching {gnt3_*}]]
spread_pins $grant_names M5 bottom 0.0 $centre_left $centre_right

# ------------------------------------------------------------------------------
# Notch edges: burst feedback
# ------------------------------------------------------------------------------
# Channels 0 and 1 enter on the notch's left edge, channels 2 and 3 on its
# bottom edge above engine region 2/3.
set burst_low  [concat [ports_matching {burst0_*}] [ports_matching {burst1_*}]]
set burst_high [concat [ports_matching {burst2_*}] [ports_matching {burst3_*}]]
spread_pins $burst_low  M4 notch_left   $notch_x [expr {$notch_y + 2 * $margin}] [expr {$height - 2 * $margin}]
spread_pins $burst_high M5 notch_bottom $notch_y [expr {$notch_x + $bitmap_width}] [expr {$width - $bitmap_width}]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins.tcl: [$bterm getName] has no place" }
}
