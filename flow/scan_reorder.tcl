# ==============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf after the tree
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Flops whose scan input hangs on a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $found
}

proc leaf_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "scan_reorder.tcl: [$inst getName] has an undriven clock" }
    [$driver getInst] getName
}

proc location_of {inst} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Buffers and inverters left driving nothing go; a flop's own output net stays.
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_dangling $input
}

# Nearest of a list of {x y inst} entries to a point, as its index
proc nearest {entries x y} {
    set best -1
    set best_distance 0.0
    set index 0
    foreach entry $entries {
        lassign $entry ex ey
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    list $best $best_distance
}

proc chain_length {flops} {
    set total 0.0
    lassign [location_of [lindex $flops 0]] x y
    foreach inst [lrange $flops 1 end] {
        lassign [location_of $inst] nx ny
        set total [expr {$total + abs($nx - $x) + abs($ny - $y)}]
        set x $nx
        set y $ny
    }
    return $total
}

# ------------------------------------------------------------------------------
# Chains as stitched after global placement
# ------------------------------------------------------------------------------
set chains {}
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "scan_reorder.tcl: chain $chain forks after [llength $flops] flops" }
        set inst [lindex $next 0]
        if {[llength $flops] > 20000} { error "scan_reorder.tcl: chain $chain does not end" }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] < 3} { error "scan_reorder.tcl: chain $chain has [llength $flops] flops" }
    lappend chains $flops
}
if {![llength $chains]} { error "scan_reorder.tcl: no scan_in port" }

# ------------------------------------------------------------------------------
# New order
# ------------------------------------------------------------------------------
# A link between two flops of one leaf sees almost no skew, so it needs no
# hold buffer. Each chain keeps its flops, its first and its last flop. From
# the first flop it goes on to the leaf with the nearest flop, takes every flop
# of that leaf, each time the nearest one, and then moves to the next leaf in
# the same way. Only the links between leaves remain exposed to skew.
set chain    0
set crossing 0
foreach flops $chains {
    array unset members
    foreach inst [lrange $flops 1 end-1] {
        lappend members([leaf_of $inst]) [list {*}[location_of $inst] $inst]
    }
    set leaf_count [llength [array names members]]
    set order [list [lindex $flops 0]]
    lassign [location_of [lindex $flops 0]] x y
    while {[array size members]} {
        set next_leaf ""
        set next_distance 0.0
        foreach leaf [array names members] {
            lassign [nearest $members($leaf) $x $y] index distance
            if {$next_leaf eq "" || $distance < $next_distance} {
                set next_leaf $leaf
                set next_distance $distance
            }
        }
        set entries $members($next_leaf)
        unset members($next_leaf)
        while {[llength $entries]} {
            set index [lindex [nearest $entries $x $y] 0]
            lassign [lindex $entries $index] x y inst
            lappend order $inst
            set entries [lreplace $entries $index $index]
        }
    }
    lappend order [lindex $flops end]
    if {[llength $order] != [llength $flops]} { error "scan_reorder.tcl: chain $chain lost flops" }

    # Restitch every link after the first flop
    for {set index 1} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set si [$inst findITerm SI]
        set old [$si getNet]
        $si disconnect
        $si connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        remove_dangling $old
        if {[leaf_of $inst] ne [leaf_of [lindex $order [expr {$index - 1}]]]} { incr crossing }
    }
    puts [format "scan_reorder: chain %d, %d flops over %d leaves, %.0f um before, %.0f um after" \
              $chain [llength $order] $leaf_count [chain_length $flops] [chain_length $order]]
    incr chain
}
puts "scan_reorder: $crossing links between leaves"
