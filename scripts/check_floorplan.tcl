# ==============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan plan
# ==============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with DEF, LEFS and
# SETTINGS (the layout settings file) in the environment. Prints one line per
# failed item and ends in an error if there is any.

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc note {text} { puts "     $text" }

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set target_utilization 47.0
set utilization_band    5.0
set target_aspect       1.6
set notch_width_share   0.35
set notch_depth_share   0.40
set shape_tolerance     0.01
set top_signal_layer    M7
set core_chains         8
set reg_chains          1

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set settings {}
set channel [open $::env(SETTINGS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FLOORPLAN_UTILIZATION} {
    if {![dict exists $settings $name]} { fail "settings: $name is not set" }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The die is an L of six corners with the notch at the upper right.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
if {[llength $points] > 1} {
    foreach point $points { lappend corners [lmap value $point { microns $value }] }
} else {
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend corners [list [microns [$point getX]] [microns [$point getY]]]
    }
}
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
if {[llength $corners] != 6} {
    fail "outline: the die has [llength $corners] corners, not the six of an L"
    set corners {{0 0} {1 0} {1 1} {0 1} {0 1} {0 1}}
}
set width  [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 0 }]]
set height [tcl::mathfunc::max {*}[lmap corner $corners { lindex $corner 1 }]]
lassign {0 0} notch_x notch_y
foreach corner $corners {
    lassign $corner x y
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} { lassign $corner notch_x notch_y }
}
if {$notch_x == 0} { fail "outline: no inner corner" }
set aspect [expr {$width / $height}]
set notch_width [expr {($width - $notch_x) / $width}]
set notch_depth [expr {($height - $notch_y) / $height}]
note [format "outline %.2f x %.2f um, aspect %.3f, notch %.3f W by %.3f H" $width $height $aspect $notch_width $notch_depth]
if {abs($aspect - $target_aspect) > $target_aspect * $shape_tolerance} { fail "outline: aspect $aspect, not $target_aspect" }
if {abs($notch_width - $notch_width_share) > $shape_tolerance} { fail "outline: notch width $notch_width of W" }
if {abs($notch_depth - $notch_depth_share) > $shape_tolerance} { fail "outline: notch depth $notch_depth of H" }

proc in_notch {x0 y0 x1 y1} {
    expr {$x1 > $::notch_x && $y1 > $::notch_y && $x0 < $::width && $y0 < $::height}
}

# ------------------------------------------------------------------------------
# Utilization over the L-shaped core
# ------------------------------------------------------------------------------
# The core is the die less the margin that the lowest row leaves.
set margin $height
foreach row [$block getRows] {
    set box [$row getBBox]
    set margin [expr {min($margin, [microns [$box yMin]])}]
    if {[in_notch [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
        fail "keep-out: row [$row getName] lies in the notch"
    }
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {abs($utilization - $target_utilization) > $utilization_band} {
    fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $utilization_band $target_utilization]
}
if {abs(100.0 * [dict get $settings FLOORPLAN_UTILIZATION] - $target_utilization) > 0.05} {
    fail "settings: FLOORPLAN_UTILIZATION is [dict get $settings FLOORPLAN_UTILIZATION]"
}

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]} {
        fail "keep-out: instance [$inst getName] lies in the notch"
    }
}
# Routing obstructions over the whole notch on every metal keep an ECO route,
# a fill step and the top's router out of it. The DEF's own BLOCKAGES section
# is read, because the reader adds obstructions of its own outside an L die.
set channel [open $::env(DEF)]
set def_text [read $channel]
close $channel
set def_units [expr {[regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> value] ? $value : 0}]
if {![regexp {\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES} $def_text -> blockages]} { set blockages "" }
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered 0
    foreach {-> x0 y0 x1 y1} [regexp -all -inline "LAYER $layer \\+?\[^;\]*?RECT \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+) (-?\\d+) \\)" $blockages] {
        if {!$def_units} break
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($def_units)} }]
        if {[lindex $box 0] <= $notch_x + 1e-3 && [lindex $box 1] <= $notch_y + 1e-3
            && [lindex $box 2] >= $width - 1e-3 && [lindex $box 3] >= $height - 1e-3} {
            set covered 1
        }
    }
    if {!$covered} { fail "keep-out: no $layer routing blockage in the DEF covers the notch" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[in_notch [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]} {
                fail "keep-out: a [[$shape getTechLayer] getName] shape of [$net getName] lies in the notch"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {[in_notch [microns $x] [microns $y] [microns $x] [microns $y]]} {
                fail "keep-out: wiring of [$net getName] reaches into the notch"
                break
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
# Each port lies on its edge: left (x = 0), bottom (y = 0), or the notch's left
# and bottom edges.
set sides {
    req_*           left
    cfg_*           left
    clk_*           left
    rst_*           left
    scan_*          left
    test_mode       left
    gnt*            bottom
    burst0_*        notch_left
    burst1_*        notch_left
    burst2_*        notch_bottom
    burst3_*        notch_bottom
}
set tolerance 0.2
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $sides { if {[string match $pattern $name]} { set side $edge; break } }
    if {$side eq ""} { fail "pins: $name belongs to no edge"; continue }
    set box [$bterm getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { fail "pins: $name is not placed"; continue }
    set on_edge [switch $side {
        left         { expr {$x0 < $tolerance && $y0 >= $notch_y - $tolerance} }
        bottom       { expr {$y0 < $tolerance} }
        notch_left   { expr {abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y} }
        notch_bottom { expr {abs($y1 - $notch_y) < $tolerance && $x0 >= $notch_x} }
    }]
    if {!$on_edge} { fail [format "pins: %s at (%.2f, %.2f) is not on the %s edge" $name $x0 $y0 $side] }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} { fail "pins: $name lies above $top_signal_layer" }
        }
    }
}

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    if {[$inst getOrient] ni {R0 MY}} { fail "macros: [$inst getName] is turned [$inst getOrient]" }
}
if {$macros != 12} { fail "macros: $macros macros, not 12" }

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain runs from scan_in[k] through SI and QN of its flops to
# scan_out[k]. Every scan flop is on exactly one chain, chains 0 to 7 hold the
# clk_core flops and chain 8 the clk_reg flops, and no chain ends on a flop
# that feeds only one other flop's data pin.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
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
proc reaches_port {net name} {
    if {$name in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            if {[reaches_port [[$inst findITerm Y] getNet] $name]} { return 1 }
        }
    }
    return 0
}
proc next_scan_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        # Repair buffers and inverter pairs may stand on a chain.
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set after [next_scan_flop [[$inst findITerm Y] getNet]]
            if {$after ne ""} { return $after }
        }
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
if {![dict size $scan_flops]} { fail "scan: the design has no scan flops" }
for {set chain 0} {$chain < $core_chains + $reg_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL"} { fail "scan: chain $chain has no ports"; continue }
    set net [$input getNet]
    set length 0
    set last ""
    set clocks {}
    while {[set flop [next_scan_flop $net]] ne ""} {
        if {[dict get $scan_flops [$flop getName]]} { fail "scan: [$flop getName] is on two chains"; break }
        dict set scan_flops [$flop getName] 1
        dict set clocks [clock_port [$flop findITerm CLK]] 1
        incr length
        set last $flop
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set expected [expr {$chain < $core_chains ? "clk_core" : "clk_reg"}]
    if {!$length} { fail "scan: chain $chain holds no flop"; continue }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fail "scan: chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict keys $clocks] ne [list $expected]} { fail "scan: chain $chain shifts on [dict keys $clocks], not $expected" }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
        fail "scan: chain $chain ends on [$last getName], which may be a synchronizer's first stage"
    }
    note "scan chain $chain: $length flops on $expected"
}
# A spare scan flop (Design Specification, section 9.4) holds no state: every
# input pin, the clock among them, sits on a net driven only by a tie cell, and
# its outputs drive nothing. It stays off the chains and is counted apart. Any
# other scan flop off the chains fails, a spare put to use among them.
proc tie_driven {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { return 0 }
        }
        incr drivers
    }
    return [expr {$drivers == 1}]
}
proc spare_flop {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ![tie_driven $net]} { return 0 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
    }
    return 1
}
set spares 0
set off_chain {}
dict for {name seen} $scan_flops {
    if {$seen} continue
    if {[spare_flop [$block findInst $name]]} { incr spares } else { lappend off_chain $name }
}
if {[llength $off_chain]} { fail "scan: [llength $off_chain] scan flops on no chain, the first [lindex $off_chain 0]" }
note "scan: $spares spare scan flops off the chains, every input tied and every output open"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER} {
    if {![dict exists $settings $name]} continue
    set layer [$tech findLayer [dict get $settings $name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} { fail "settings: $name is [dict get $settings $name], above $top_signal_layer" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { fail "layers: [$net getName] is routed on [$layer getName]"; break }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} { error "check_floorplan: [llength $failures] items failed" }
puts "check_floorplan: all items passed"
