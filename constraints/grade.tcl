#!/usr/bin/env tclsh
# ==============================================================================
# grade.tcl : outdoor grade constraints from the kit's Liberty
# ==============================================================================
#
# Usage: tclsh constraints/grade.tcl OUTPUT.sdc LIBERTY...
# Every value written is the tighter of the kit's and the grade's, in ps.

# ------------------------------------------------------------------------------
# Grade targets
# ------------------------------------------------------------------------------
set grade_data_transition   120.0
set grade_clock_transition   80.0
set ocv_derate               0.05
set aging_derate             0.06
set typical_only_derate      0.10

lassign [list [lindex $argv 0] [lrange $argv 1 end]] output libraries
if {$output eq "" || ![llength $libraries]} {
    puts stderr "usage: grade.tcl OUTPUT.sdc LIBERTY..."
    exit 2
}

# ------------------------------------------------------------------------------
# Kit limits
# ------------------------------------------------------------------------------
proc read_liberty_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# A file named for both corners is a typical-only view, which takes a wider derate.
set kit_transition ""
set typical_only {}
foreach path [lsort -unique $libraries] {
    set text [read_liberty_text $path]
    if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
        puts stderr "grade.tcl: no time_unit in $path"
        exit 1
    }
    set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    set values [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text]
    if {![llength $values]} {
        puts stderr "grade.tcl: no max_transition in $path"
        exit 1
    }
    foreach {match value} $values {
        set value [expr {$value * $scale}]
        if {$kit_transition eq "" || $value < $kit_transition} { set kit_transition $value }
    }

    if {[llength [lsearch -all -exact $libraries $path]] > 1} {
        if {![regexp {library\s*\(\s*([^) ]+)\s*\)} $text -> name]} {
            puts stderr "grade.tcl: no library name in $path"
            exit 1
        }
        lappend typical_only $name
    }
}

set data_transition  [expr {min($grade_data_transition, $kit_transition)}]
set clock_transition [expr {min($grade_clock_transition, $kit_transition)}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set early      [format %.4f [expr {1.0 - $ocv_derate}]]
set late       [format %.4f [expr {1.0 + $ocv_derate}]]
set aged       [format %.4f [expr {(1.0 + $ocv_derate) * (1.0 + $aging_derate)}]]
set macro_early [format %.4f [expr {1.0 - $typical_only_derate}]]
set macro_late  [format %.4f [expr {1.0 + $typical_only_derate}]]
set macro_aged  [format %.4f [expr {(1.0 + $typical_only_derate) * (1.0 + $aging_derate)}]]

set file [open $output w]
puts $file "# =============================================================================="
puts $file "# [file tail $output] : grade limits and derates, generated"
puts $file "# =============================================================================="
puts $file ""
puts $file "# Kit transition limit [format %.1f $kit_transition] ps, from [llength $libraries] Liberty files"
puts $file "set_max_transition [format %.1f $data_transition] \[current_design\]"
puts $file "set_max_transition -data_path  [format %.1f $data_transition] \[all_clocks\]"
puts $file "set_max_transition -clock_path [format %.1f $clock_transition] \[all_clocks\]"
puts $file ""
puts $file "# On-chip variation"
puts $file "set_timing_derate -early -cell_delay $early"
puts $file "set_timing_derate -late  -cell_delay $late"
puts $file "set_timing_derate -early -net_delay  $early"
puts $file "set_timing_derate -late  -net_delay  $late"
foreach name $typical_only {
    puts $file "set_timing_derate -early -cell_delay $macro_early \[get_lib_cells */$name\]"
    puts $file "set_timing_derate -late  -cell_delay $macro_late \[get_lib_cells */$name\]"
}
puts $file ""
puts $file "# End-of-life aging on late cell delays, left out at the fast corner so that"
puts $file "# hold there is checked fresh. At the slow corner it also lengthens the capture"
puts $file "# clock of a hold check beyond the common path, which is pessimistic."
puts $file "if {!\[info exists ::env(SIGNOFF_ROLE)\] || \$::env(SIGNOFF_ROLE) ne \"fast\"} {"
puts $file "    set_timing_derate -late -cell_delay $aged"
foreach name $typical_only {
    puts $file "    set_timing_derate -late -cell_delay $macro_aged \[get_lib_cells */$name\]"
}
puts $file "}"
close $file
