# ==============================================================================
# engine_regions.tcl : bitmap logic held beside its banks
# ==============================================================================

# Each search engine reads all 512 row bits of its channel, and the row
# registers write the bank beside them. Left to itself, global placement put
# the inner columns' engines in the centre, so every row bit crossed the bank
# on M6, the only free horizontal layer over it. The bitmaps and engines of
# channels 0 and 1 are therefore held between the two left columns, and those
# of channels 2 and 3 between the two right ones. Only the masks from the
# fetch and select units and the engines' results cross the inner columns.
# The regions are inclusive, so other cells may still use the room.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/geometry.tcl
lassign [l_outline] width height notch_x notch_y

# ------------------------------------------------------------------------------
# Region boxes
# ------------------------------------------------------------------------------
# The columns follow the arithmetic of the macro placement. Widening the
# regions into the gaps between the even and odd banks (run r09d) moved the
# crowding into those gaps, so each region is its engine column alone.
set bitmap_master [[ord::get_db] findMaster fakeram7_64x256]
set bitmap_width  [expr {[$bitmap_master getWidth] / double($dbu)}]
set margin        $::env(FLOORPLAN_MARGIN)
set halo          [lindex $::env(MACRO_PLACE_HALO) 0]
set left          $margin
set right         [expr {$width - $margin}]
set bottom        [expr {ceil($margin / 2.16 - 1e-6) * 2.16}]
set arm_top       [expr {$notch_y - $margin}]
set engine_width  [expr {($right - $notch_x) - 2 * $bitmap_width}]

set regions [dict create \
    engines_left  [list [list [expr {$left + $bitmap_width + $halo}] $bottom \
                              [expr {$left + $bitmap_width + $engine_width - $halo}] $arm_top]] \
    engines_right [list [list [expr {$right - $bitmap_width - $engine_width + $halo}] $bottom \
                              [expr {$right - $bitmap_width - $halo}] $arm_top]]]

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------
# The placer keeps every other cell out of a region, so the logic between
# the registers goes in too: a cell joins a region when everything that it
# drives, through logic, ends in that region's registers or banks. Cells
# shared with the centre stay outside.
proc channel_side {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_(bitmap|search)_c([0-3])[._]} $name -> unit channel]} {
    } elseif {[regexp {^u_select\.write_first\[(\d+)\]} $name -> bit]} {
        set channel [expr {$bit / 8}]
    } elseif {[regexp {^u_select\.write_last\[(\d+)\]} $name -> bit]} {
        set channel [expr {$bit / 9}]
    } else {
        return ""
    }
    return [expr {$channel < 2 ? "engines_left" : "engines_right"}]
}

set ::owner [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        set side [channel_side [$inst getName]]
        dict set ::owner [$inst getName] [expr {$side eq "" ? "-" : $side}]
    }
}

proc owner_of {inst} {
    set name [$inst getName]
    if {[dict exists $::owner $name]} { return [dict get $::owner $name] }
    dict set ::owner $name "-"
    set side ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { set side "-"; break }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_side [owner_of [$load getInst]]
            if {$load_side eq "-" || ($side ne "" && $load_side ne $side)} { set side "-"; break }
            set side $load_side
        }
        if {$side eq "-"} break
    }
    if {$side eq ""} { set side "-" }
    dict set ::owner $name $side
    return $side
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
dict for {name boxes} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x_low y_low x_high y_high
        odb::dbBox_create $region $x_low $y_low $x_high $y_high
    }
    dict set groups $name [odb::dbGroup_create $region $name]
    dict set members $name 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set side [owner_of $inst]
    if {$side eq "-"} continue
    [dict get $groups $side] addInst $inst
    dict incr members $side
}
dict for {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low)}]
    }
    puts [format "engine_regions: %-13s %d boxes, %.0f um2, %d cells" $name [llength $boxes] $area [dict get $members $name]]
    foreach box $boxes { puts [format "engine_regions:   box %.2f %.2f %.2f %.2f" {*}$box] }
}
