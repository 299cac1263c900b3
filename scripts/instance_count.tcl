# ==============================================================================
# instance_count.tcl : placed instances against the size estimate
# ==============================================================================
# openroad -no_init -exit scripts/instance_count.tcl with DEF and LEFS in the
# environment, or the router with ODB. Ends in an error when the instances
# without fill, tap and decap cells lie outside the band about the estimate.

# The planned size of the Architecture's size section, corrected to the
# measured design at WINDOW_SLOTS 128. The band catches growth of a tenth.
set estimate 71000
set band     0.10

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(ODB)]} {
    if {![file isfile $::env(ODB)]} { error "instance_count: no database $::env(ODB)" }
    read_db $::env(ODB)
    set source "database $::env(ODB)"
} elseif {[info exists ::env(DEF)] && [info exists ::env(LEFS)]} {
    foreach path [concat $::env(LEFS) [list $::env(DEF)]] {
        if {![file isfile $path]} { error "instance_count: no file $path" }
    }
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
    set source "DEF $::env(DEF) with [llength $::env(LEFS)] LEF files"
} else {
    error "instance_count: set ODB, or DEF and LEFS"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "instance_count: no design read" }
set instances [$block getInsts]
if {![llength $instances]} { error "instance_count: the design has no instances" }
puts "read $source: [llength $instances] instances"

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
# Physical-only cells are told apart by LEF class (CORE SPACER for fill and
# decap, CORE WELLTAP for taps) and by name, since kits differ in the class
# they give decaps.
set counts [dict create unplaced 0 macro 0 logic 0 spare 0 tap 0 fill 0 decap 0 other 0]
set others {}
foreach inst $instances {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {![$inst isPlaced]} {
        dict incr counts unplaced
    } elseif {[string match BLOCK* $type]} {
        dict incr counts macro
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr counts tap
    } elseif {[string match DECAP* $name]} {
        dict incr counts decap
    } elseif {$type eq "CORE_SPACER" || [string match FILL* $name]} {
        dict incr counts fill
    } elseif {[string match CORE* $type] && [string match spare_* [$inst getName]]} {
        dict incr counts spare
    } elseif {[string match CORE* $type]} {
        dict incr counts logic
    } else {
        dict incr counts other
        lappend others "$type $name"
    }
}
if {[dict get $counts other]} {
    error "instance_count: [dict get $counts other] instances of no known class, such as [lindex $others 0]"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set cells [expr {[dict get $counts logic] + [dict get $counts tap] + [dict get $counts fill] + [dict get $counts decap]}]
set all   [expr {$cells + [dict get $counts macro]}]
set bare  [expr {[dict get $counts logic] + [dict get $counts macro]}]
if {[dict get $counts unplaced]} { puts "not counted: [dict get $counts unplaced] unplaced instances" }
puts ""
puts [format "%-42s %8s" "placed instances" count]
puts [format "%-42s %8d" "logic standard cells" [dict get $counts logic]]
puts [format "%-42s %8d" "spare cells, not counted below" [dict get $counts spare]]
puts [format "%-42s %8d" "tap cells" [dict get $counts tap]]
puts [format "%-42s %8d" "fill cells" [dict get $counts fill]]
puts [format "%-42s %8d" "decap cells" [dict get $counts decap]]
puts [format "%-42s %8d" "macros" [dict get $counts macro]]
puts [format "%-42s %8d" "all standard cells and macros" $all]
puts [format "%-42s %8d" "without fill, tap and decap" $bare]
puts [format "%-42s %8d" "estimate" $estimate]
puts [format "%-42s %8.3f" "ratio, all" [expr {double($all) / $estimate}]]
puts [format "%-42s %8.3f" "ratio, without fill, tap and decap" [expr {double($bare) / $estimate}]]
puts "FIGURE placed_instances $all"
puts "FIGURE placed_instances_without_fill_tap_decap $bare"
puts "FIGURE spare_cells [dict get $counts spare]"
if {abs(double($bare) / $estimate - 1.0) > $band} {
    error [format "instance_count: %d instances without fill, tap and decap lie outside %d +/- %.0f%%" $bare $estimate [expr {100 * $band}]]
}
puts "instance_count: within the band"
