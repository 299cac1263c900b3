# ==============================================================================
# scan_crossed_final.tcl : two chains of the final layout crossed mid-way
# ==============================================================================
# Run in the router with ODB (a routed layout) and OUT in the environment.
# The hundredth flops of chains 0 and 1 trade scan inputs, so each chain runs
# on into the other one's tail and ends at the other one's scan output.

read_db $::env(ODB)
set block [ord::get_db_block]

# Hold repair and the scan regroup put buffers and inverter pairs on chains.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set after [next_flop [[$inst findITerm Y] getNet]]
            if {$after ne ""} { return $after }
        }
    }
    return ""
}

set picked {}
foreach chain {0 1} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set position 1} {$position <= 100} {incr position} {
        set flop [next_flop $net]
        if {$flop eq ""} { error "scan_crossed_final.tcl: chain $chain is shorter than 100 flops" }
        set net [[$flop findITerm QN] getNet]
    }
    lappend picked $flop
}

# Trade scan inputs
lassign $picked first second
set first_input  [[$first findITerm SI] getNet]
set second_input [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_input
[$second findITerm SI] connect $first_input
puts "crossed: [$first getName] and [$second getName] trade scan inputs"

write_db $::env(OUT)
