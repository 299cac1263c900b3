# ==============================================================================
# macro_clock.tcl : bitmap banks clocked ahead of their flops
# ==============================================================================

# The SRAM model asks 50 ps of hold on every input, so with the banks'
# clock balanced to the flops nearly every write data bit of the eight bitmap
# banks took a hold buffer (1,892 in run r07a). Each bank's own leaf buffer is
# therefore fed from the tree net one level higher, which brings its clock
# 12 to 25 ps earlier at FF and 28 to 48 ps at SS (run r09). The write paths
# lose that much setup slack and the read paths gain it: in run r07 the least
# write slack at SS was 88 ps and the least read slack 682 ps. Two levels up
# loaded the upper nets with long wires: 120.1 ps of transition at a leaf
# buffer, or, with the buffer moved half way, 159 ps at the bank and 78.5 ps
# of skew. The Alloc-ID and tuning banks keep their balanced clock, since
# their read paths had only 85 to 131 ps.

set levels_early 1

set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_bitmap_* [$inst getName]]} continue

    # Leaf buffer of the bank alone
    set clock_pin [$inst findITerm clk]
    set leaf_net  [$clock_pin getNet]
    set leaf      [driver_of $leaf_net]
    if {$leaf eq "NULL" || [llength [$leaf_net getITerms]] != 2} {
        error "macro_clock: [$inst getName] has no leaf buffer of its own"
    }
    set leaf_inst  [$leaf getInst]
    set leaf_input [lindex [lmap iterm [$leaf_inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]

    # Tree net the given number of levels above
    set net [$leaf_input getNet]
    for {set level 0} {$level < $levels_early} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "macro_clock: the tree above [$leaf_inst getName] ends early" }
        set inputs [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $inputs] != 1} { error "macro_clock: [[$driver getInst] getName] is no buffer" }
        set net [[lindex $inputs 0] getNet]
    }

    $leaf_input disconnect
    $leaf_input connect $net

    puts "macro_clock: [$leaf_inst getName] of [$inst getName] moved to [$net getName]"
}
