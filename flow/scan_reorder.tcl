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

# Snake through bands of five microns
proc snake_key {x y} {
    set band [expr {int($y / 5.0)}]
    list $band [expr {$band % 2 ? -$x : $x}]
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
# hold buffer. Each chain keeps its flops, its first and its last flop, and
# visits its leaves in the order of their centroids, each leaf's flops in a
# snake. Only the links between leaves remain exposed to skew.
set chain    0
set crossing 0
foreach flops $chains {
    set interior [lrange $flops 1 end-1]
    array unset members
    array unset sum_x
    array unset sum_y
    foreach inst $interior {
        set leaf [leaf_of $inst]
        lassign [location_of $inst] x y
        lappend members($leaf) [list {*}[snake_key $x $y] $inst]
        set sum_x($leaf) [expr {[info exists sum_x($leaf)] ? $sum_x($leaf) + $x : $x}]
        set sum_y($leaf) [expr {[info exists sum_y($leaf)] ? $sum_y($leaf) + $y : $y}]
    }
    set leaves {}
    foreach leaf [array names members] {
        set count [llength $members($leaf)]
        lappend leaves [list {*}[snake_key [expr {$sum_x($leaf) / $count}] [expr {$sum_y($leaf) / $count}]] $leaf]
    }
    set order [list [lindex $flops 0]]
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $leaves]] {
        set leaf [lindex $entry 2]
        foreach member [lsort -integer -index 0 [lsort -real -index 1 $members($leaf)]] {
            lappend order [lindex $member 2]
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
    puts "scan_reorder: chain $chain, [llength $order] flops over [llength $leaves] leaves"
    incr chain
}
puts "scan_reorder: $crossing links between leaves"
