# ==============================================================================
# scan_stitch.tcl : scan chains by placed location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# The port that clocks a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# A flop that feeds only the data pin of one other flop may be the first stage
# of a synchronizer, which must not drive a scan output.
proc may_end_chain {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} { return 1 }
    set load [lindex $loads 0]
    expr {[$load getMTerm] ne [[[$load getInst] getMaster] findMTerm D] || ![[[$load getInst] getMaster] isSequential]}
}

# Removes cells left driving nothing, such as the tie cells of the scan outputs.
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
    odb::dbNet_destroy $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Scan flops by clock
# ------------------------------------------------------------------------------
set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { error "scan_stitch.tcl: [$inst getName] is stitched already" }
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    switch [clock_port [$inst findITerm CLK]] {
        clk_core { lappend core_flops $entry }
        clk_reg  { lappend reg_flops $entry }
        default  { error "scan_stitch.tcl: no clock port found for [$inst getName]" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------
# clk_core flops are cut into eight vertical slices of equal count, and each
# chain snakes through its slice in bands of five microns. Chain 8 holds the
# clk_reg flops.
proc order_by_band {entries} {
    set keyed [lmap entry $entries {
        lassign $entry inst x y
        set band [expr {int($y / 5.0)}]
        list $band [expr {$band % 2 ? -$x : $x}] $inst
    }]
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

set chains {}
set by_x [lsort -real -index 1 $core_flops]
set slice [expr {int(ceil([llength $by_x] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [order_by_band [lrange $by_x [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]]
}
lappend chains [order_by_band $reg_flops]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set chain 0
foreach flops $chains {
    if {![llength $flops]} { error "scan_stitch.tcl: chain $chain is empty" }

    # A synchronizer's first stage moves away from the end of the chain.
    for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
        if {[may_end_chain [lindex $flops $last]]} break
    }
    if {$last < 0} { error "scan_stitch.tcl: chain $chain has no flop that may end it" }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

    set previous [port_net $block scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan_stitch.tcl: [$inst getName] has no output net" }
    }

    set output [$block findBTerm scan_out\[$chain\]]
    if {$output eq "NULL"} { error "scan_stitch.tcl: no port scan_out\[$chain\]" }
    set old [$output getNet]
    if {$old ne "NULL"} { $output disconnect }
    $output connect $previous
    remove_dangling $old

    puts "scan chain $chain: [llength $flops] flops, ends at [[lindex $flops end] getName]"
    incr chain
}
