# ==============================================================================
# clock_layers.tcl : clock trunk nets routed on M6 and M7
# ==============================================================================
# Run in the router with ODB (a routed layout) and FLOW_DIR in the
# environment. Prints one line per failed net and ends in an error if any.
# Trunk wire on M6 and M7 is counted with the trunk rule and as taper.

set trunk_layers {M6 M7}

# A wire on another layer counts as part of a via stack when it is no longer
# than this, in microns, and touches a pin of the net.
set stack_reach 0.5

# Most trunk wire, in percent, that may leave the trunk rule as taper.
set taper_limit 2.0

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/clock_nets.tcl

# Wire decoder opcodes by number.
set opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}

set failures 0
proc fail {text} { incr ::failures; puts "FAIL $text" }

# ------------------------------------------------------------------------------
# Pin boxes of a net
# ------------------------------------------------------------------------------
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend boxes [list $x $y] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $boxes
}

proc near_pin {x y pins reach} {
    foreach pin $pins {
        lassign $pin px py
        if {abs($x - $px) <= $reach && abs($y - $py) <= $reach} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------
set checked 0
set total_length 0.0
set total_ruled 0.0
foreach port {clk_core clk_reg} {
    foreach net [dict get [clock_nets $port] trunk] {
        incr checked
        set wire [$net getWire]
        if {$wire eq "NULL"} { fail "[$net getName] is not routed"; continue }
        set pins  [pin_boxes $net]
        set reach [expr {round(($stack_reach + 1.0) * $dbu)}]
        set trunk_length 0.0
        set ruled_length 0.0
        set ruled 0
        set stray {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous ""
        set last ""
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            set name [dict get $::opcodes $opcode]
            if {$name in {PATH JUNCTION SHORT VWIRE}} { set previous ""; set ruled 0; continue }
            if {$name eq "RULE"} { set ruled 1; continue }
            if {$name in {VIA TECH_VIA} && $last ne ""} {
                set previous [list {*}$last [[$decoder getLayer] getName]]
                continue
            }
            if {$name ni {POINT POINT_EXT}} continue
            set point [lrange [$decoder getPoint] 0 1]
            set last $point
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 2] eq $layer} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
                if {$layer in $trunk_layers} {
                    set trunk_length [expr {$trunk_length + $length}]
                    if {$ruled} { set ruled_length [expr {$ruled_length + $length}] }
                } elseif {$length > $stack_reach || !([near_pin $x0 $y0 $pins $reach] || [near_pin $x1 $y1 $pins $reach])} {
                    lappend stray [format "%s %.2f um at (%.2f, %.2f)" $layer $length [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
                }
            }
            set previous [list {*}$point $layer]
        }
        if {[llength $stray]} { fail "[$net getName] has [llength $stray] wires off M6 and M7, first [lindex $stray 0]" }
        set ::total_length [expr {$::total_length + $trunk_length}]
        set ::total_ruled [expr {$::total_ruled + $ruled_length}]
    }
}

if {!$checked} { fail "no clock trunk net found" }
if {$failures} { error "clock_layers: $failures of $checked trunk nets failed" }
# The trunk rule must hold on the routed wire, apart from short tapers into
# pins.
set taper [expr {$total_length - $total_ruled}]
set taper_share [expr {$total_length > 0 ? 100.0 * $taper / $total_length : 100.0}]
puts [format "clock_layers: %.0f um of trunk wire on M6 and M7, %.0f um with the trunk rule, %.0f um (%.1f%%) as taper" \
          $total_length $total_ruled $taper $taper_share]
if {$taper_share > $taper_limit} {
    error [format "clock_layers: %.1f%% of the trunk wire is taper, over %.1f%%" $taper_share $taper_limit]
}
puts [format "clock_layers: all %d trunk nets on M6 and M7, %.0f um of wire there" $checked $total_length]
