# ==============================================================================
# place.tcl : new cells and spare cells placed beside locked ones
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The listing holds names as the database escapes them, so lines are split
# rather than read as Tcl lists.
set new_insts {}
set listing [open $::env(TOUCHED)]
foreach line [split [read $listing] \n] {
    lassign [split $line " "] kind name
    if {$kind eq "inst"} { lappend new_insts $name }
}
close $listing
if {![llength $new_insts]} { error "place.tcl: $::env(TOUCHED) lists no new cell" }

# ------------------------------------------------------------------------------
# Fill out, every cell of the layout locked
# ------------------------------------------------------------------------------
# Fill and decap cells go and come back after routing. Every other cell keeps
# its place and its status, which is restored at the end.
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach name $new_insts { dict unset status $name }
dict for {name placement} $status {
    if {$placement ne "NONE" && $placement ne "UNPLACED"} { [$block findInst $name] setPlacementStatus LOCKED }
}

# ------------------------------------------------------------------------------
# New cells near their pins
# ------------------------------------------------------------------------------
# A new cell starts at the mean of the placed pins that it connects to, so
# that the legalizer puts it in the nearest free site. Cells that connect only
# to other new cells are taken in later passes.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { return {} }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$inst getBBox] getBox] x y; return [list $x $y] }
    return [list $x $y]
}

proc net_points {net self} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $self} continue
        set point [pin_point $iterm]
        if {[llength $point]} { lappend points $point }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

set pending $new_insts
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set later {}
    foreach name $pending {
        set inst [$block findInst $name]
        set points {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            lappend points {*}[net_points [$iterm getNet] $inst]
        }
        if {![llength $points]} { lappend later $name; continue }
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points { set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}] }
        $inst setLocation [expr {int($sum_x / [llength $points])}] [expr {int($sum_y / [llength $points])}]
        $inst setPlacementStatus PLACED
    }
    set pending $later
}
if {[llength $pending]} { error "place.tcl: [llength $pending] new cells connect to nothing placed, first [lindex $pending 0]" }

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# One group at each point of a square grid over the standard-cell area, away
# from macros. Every input of a group is tied low by its own tie cell, and the
# cells are kept from later repair and removal.
set spare_pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set spare_group $::env(SPARE_GROUP)
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {int(3.0 * $dbu)}]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set spares {}
set group 0
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    for {set x [expr {[$core xMin] + $spare_pitch / 2}]} {$x < [$core xMax]} {incr x $spare_pitch} {
        set inside 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1; break }
        }
        if {$inside} continue
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${group}_tie]
        set low [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L] connect $low
        set members [list $tie]
        set index 0
        foreach master $spare_group {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $low }
            }
            lappend members $inst
            incr index
        }
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            $inst setDoNotTouch 1
            lappend spares [$inst getName]
        }
        incr group
    }
}
puts "place: $group spare groups of [expr {[llength $spare_group] + 1}] cells, [llength $spares] spare cells"

# ------------------------------------------------------------------------------
# Legalize the new and spare cells only
# ------------------------------------------------------------------------------
global_connect
detailed_placement
check_placement -verbose

set moved 0
dict for {name placement} $status {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "LOCKED" && $placement ni {NONE UNPLACED}} { incr moved }
    $inst setPlacementStatus $placement
}
if {$moved} { error "place.tcl: $moved cells of the layout lost their lock" }

set report [open $::env(REPORT) w]
puts $report "new cells placed  [llength $new_insts]"
puts $report "spare groups      $group"
puts $report "spare cells       [llength $spares]"
foreach name $spares { puts $report "spare $name [[[$block findInst $name] getMaster] getName]" }
close $report

set listing [open $::env(SPARES) w]
foreach name $spares { puts $listing $name }
close $listing
write_db $::env(OUT_ODB)
