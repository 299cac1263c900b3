# ==============================================================================
# clock_nets.tcl : clock nets of each tree, trunk or leaf
# ==============================================================================

# Walks the clock network from a port through buffers, inverters and clock
# gates. A net that feeds any of these lies above the leaf-driving cells and
# is a trunk net; a net that feeds only register and macro clock pins is a
# leaf net. Returns {trunk NETS leaf NETS}.
proc clock_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_nets: no net on port $port" }
    set trunk {}
    set leaf  {}
    set queue [list [$bterm getNet]]
    set seen  [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set onward {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A"} {
                lappend onward [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend onward [[$inst findITerm GCLK] getNet]
            }
        }
        if {[llength $onward]} { lappend trunk $net } else { lappend leaf $net }
        foreach next $onward { if {$next ne "NULL"} { lappend queue $next } }
    }
    list trunk $trunk leaf $leaf
}

# Trunk nets take M6 and M7 at double spacing, leaf nets M2 to M5. The rule
# keeps the layer's width, because the router writes a wider wire on M6 and M7
# as taper at the least width. Layer ranges live only in the session, so every
# routing stage sets them.
proc route_clock_nets {} {
    if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -spacing {M6:M7 *2}
    }
    foreach port {clk_core clk_reg} {
        set nets [clock_nets $port]
        foreach net [dict get $nets trunk] {
            assign_ndr -ndr clock_trunk -net [$net getName]
            set_net_routing -layers M6-M7 [get_nets [$net getName]]
        }
        foreach net [dict get $nets leaf] {
            set_net_routing -layers M2-M5 [get_nets [$net getName]]
        }
        puts "clock $port: [llength [dict get $nets trunk]] trunk nets on M6-M7, [llength [dict get $nets leaf]] leaf nets on M2-M5"
    }
}
