# ==============================================================================
# ci_checks.tcl : placed-design gate for continuous integration
# ==============================================================================
# Environment: ODB (placed database), SLOW_LIBS, FAST_LIBS, SDC, PLATFORM_DIR,
# REPORT. Every failed item is printed, and the run ends in an error if any.

set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------
# Each object query of the SDC is wrapped, so that an empty result is caught.
# Queries with -quiet are the tools' own probes and are let through.
namespace eval ::ci { variable empty {} }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::ci::real_$command
    proc ::$command {args} [format {
        set found [uplevel 1 [list ::ci::real_%1$s {*}$args]]
        if {![llength $found] && "-quiet" ni $args} { lappend ::ci::empty "%1$s $args" }
        return $found
    } $command]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::ci::real_$command ::$command
}
foreach query $::ci::empty { fail "constraint matches nothing: $query" }

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
if {[string trim $text] ne ""} {
    fail "timing setup is not clean"
    puts $text
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Every macro is fixed, R0 or MY, on the site grid with its M4 pins on the
# tracks, inside the die and off the notch, and overlaps no other macro.
source $::env(FLOW_DIR)/geometry.tcl
lassign [l_outline] width height notch_x notch_y
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is turned [$inst getOrient]" }
    if {[$box xMin] % round(0.054 * $dbu) || ([$box yMin] % round(0.27 * $dbu))} { fail "macro $name is off the site grid" }
    if {[$box yMin] % round(0.048 * $dbu)} { fail "macro $name has its M4 pins off the tracks" }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} { fail "macro $name lies outside the die" }
    if {$x1 > $notch_x && $y1 > $notch_y} { fail "macro $name reaches into the notch" }
    foreach other $macros {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { fail "macros $name and $other_name overlap" }
    }
    lappend macros [list $name $x0 $y0 $x1 $y1]
}
if {[llength $macros] != 12} { fail "[llength $macros] macros, not 12" }

# ------------------------------------------------------------------------------
# Placement and supplies
# ------------------------------------------------------------------------------
if {[catch {check_placement} message]} { fail "placement: $message" }

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply grid of $net: $message" }
}

# ------------------------------------------------------------------------------
# Timing summary over both corners
# ------------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report [format "setup wns %9.1f ps  tns %11.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold  wns %9.1f ps  tns %11.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $report
puts [exec cat $::env(REPORT)]

if {[llength $failures]} { error "[llength $failures] checks failed" }
puts "ci checks passed"
