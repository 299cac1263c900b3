# ==============================================================================
# repair.tcl : timing and electrical repair of the changed logic
# ==============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

set test_pins_free 1
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
route_clock_nets

# ------------------------------------------------------------------------------
# Only the new cells and their nets may change
# ------------------------------------------------------------------------------
# Every other cell and net is held for this session, so that repair can size
# and buffer the imported logic but not touch the layout around it. Resizing
# a cell of the layout would move it. The holds of the database are restored.
set new_insts {}
set new_nets  {}
set listing [open $::env(TOUCHED)]
foreach line [split [read $listing] \n] {
    lassign [split $line " "] kind name
    switch $kind {
        inst { lappend new_insts $name }
        net  { lappend new_nets $name }
    }
}
close $listing

set held_insts {}
set held_nets  [dict create]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { lappend held_insts $inst } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { dict set held_nets [$net getName] 1 } }
foreach inst [$block getInsts] { $inst setDoNotTouch 1 }
foreach net [$block getNets] { $net setDoNotTouch 1 }
foreach name $new_insts { [$block findInst $name] setDoNotTouch 0 }
set new_net_set [dict create]
foreach name $new_nets {
    dict set new_net_set $name 1
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $held_nets $name]} { $net setDoNotTouch 0 }
}

proc timing_line {label} {
    set line [format "%-14s setup %8.1f ps  hold %8.1f ps" $label [worst_slack -max] [worst_slack -min]]
    puts $line
    return $line
}

# Places of the layout's cells, which must not change
set places [dict create]
set new_set [dict create]
foreach name $new_insts { dict set new_set $name 1 }
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict set places [$inst getName] [list $x $y [$inst getOrient] [$inst getPlacementStatus]]
}

# The layout's cells are locked for the whole stage, because the router's
# repair legalizes what it adds by pushing unlocked neighbours aside.
dict for {name place} $places {
    if {[lindex $place 3] ni {NONE UNPLACED}} { [$block findInst $name] setPlacementStatus LOCKED }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set before [timing_line "before repair"]

repair_design
estimate_parasitics -placement
# The router's repair moves placed cells to shorten wires unless told not to.
# Its options for that come from the tool's own file.
source $::env(REPAIR_IN_PLACE)
# Setup is repaired by sizing the new cells, because every buffer adds a net
# to route, and the ECO's goal bounds the nets that it routes again.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_buffering -verbose \
    {*}$::repair_in_place_options
repair_timing -hold -setup_margin $::env(HOLD_REPAIR_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -verbose {*}$::repair_in_place_options
estimate_parasitics -placement
set after [timing_line "after repair"]

# ------------------------------------------------------------------------------
# Legalize what repair added, the layout locked
# ------------------------------------------------------------------------------
set known [dict create]
foreach name $new_insts { dict set known $name 1 }
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] || [dict exists $places $name]} continue
    lappend added $name
}
dict for {name place} $places {
    if {[$block findInst $name] eq "NULL"} { error "repair.tcl: repair removed $name of the layout" }
}
detailed_placement
check_placement -verbose

# Every cell of the layout must stand where it stood
set moved {}
dict for {name place} $places {
    set inst [$block findInst $name]
    lassign $place x y orient placement
    $inst setPlacementStatus $placement
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
if {[llength $moved]} { error "repair.tcl: [llength $moved] cells of the layout moved, first [lrange $moved 0 4]" }

# Cells that repair added take the ECO's prefix, so that they read apart from
# the layout's own buffers
set renamed {}
set index 0
foreach name $added {
    incr index
    set inst [$block findInst $name]
    $inst rename eco_repair_$index
    lappend renamed [$inst getName]
}
set added $renamed

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach name [dict keys $held_nets] { [$block findNet $name] setDoNotTouch 1 }

set report [open $::env(REPORT) w]
puts $report $before
puts $report $after
puts $report "cells added by repair  [llength $added]"
foreach name $added { puts $report "added $name [[[$block findInst $name] getMaster] getName]" }
close $report

# The cells that repair added join the new cells for routing
set listing [open $::env(OUT_TOUCHED) w]
foreach name $new_insts { puts $listing "inst $name" }
foreach name $added { puts $listing "inst $name" }
set routed_nets [dict create]
foreach name $new_nets { if {[$block findNet $name] ne "NULL"} { dict set routed_nets $name 1 } }
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set routed_nets [$net getName] 1 }
    }
}
foreach name [dict keys $routed_nets] { puts $listing "net $name" }
close $listing
write_db $::env(OUT_ODB)
