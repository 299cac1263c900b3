# ==============================================================================
# placed_timing.tcl : setup and hold of a layout by path group
# ==============================================================================
# Run in the router with ODB, SDC, CORNER (slow or fast), LIBS, PLATFORM_DIR
# and REPORT in the environment. One corner is loaded per run, so that the
# fast run sees no aging derate, as sign-off times it.

set corner $::env(CORNER)
set report [open $::env(REPORT) w]
proc say {text} { puts $::report $text; puts $text }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

# After the tree the clocks are propagated and port budgets follow the tree's
# mean arrival. After global routing the parasitics follow the routes.
set ::clock_tree_built [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -[expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Register or port name with every bus index folded, so that the bits of one
# register form one group.
proc register_of {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    set instance [expr {$cut < 0 ? $name : [string range $name 0 [expr {$cut - 1}]]}]
    regsub -all {\[\d+\]} $instance {[*]} folded
    regsub {\$_\w+_$} $folded {} folded
    return $folded
}

# Cells on the data path (levels), cell and wire delay, in ps.
proc path_figures {path_end} {
    set levels 0
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                incr levels
                set cell_delay [expr {$cell_delay + $step}]
            } else {
                set wire_delay [expr {$wire_delay + $step}]
            }
        }
        set previous $arrival
    }
    list $levels $cell_delay $wire_delay
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
say [format "layout    %s" $::env(ODB)]
say [format "corner    %s" $corner]
say [format "instances %d placed, %d logic cells, SLVT %.1f%%" [llength [$block getInsts]] $cells [expr {100.0 * $slvt / max($cells, 1)}]]
say [format "setup     wns %8.1f ps  tns %10.1f ps  failing %d" \
         [worst_slack -max] [total_negative_slack -max] [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]
say [format "hold      wns %8.1f ps  tns %10.1f ps  failing %d" \
         [worst_slack -min] [total_negative_slack -min] [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]]

# ------------------------------------------------------------------------------
# Worst groups
# ------------------------------------------------------------------------------
# The worst path of each endpoint is grouped by start and end register, and
# groups are listed by their worst slack. Paths from rst_core_n are listed
# apart, because the synchronizer's test-mode bypass lets the port reach the
# logic without a register.
proc print_groups {title groups limit} {
    say ""
    say $title
    say [format "%8s %5s %6s %8s %8s %8s  %s" slack ends levels cells wires arrival "start -> end"]
    set index 0
    foreach entry [lsort -real -index 1 [lmap {key value} $groups { list $key [dict get $value slack] }]] {
        if {[incr index] > $limit} break
        set key [lindex $entry 0]
        set value [dict get $groups $key]
        say [format "%8.1f %5d %6d %8.1f %8.1f %8.1f  %s -> %s" [dict get $value slack] [dict get $value count] \
                 [dict get $value levels] [dict get $value cell] [dict get $value wire] [dict get $value arrival] \
                 [lindex $key 0] [lindex $key 1]]
    }
}

foreach {kind limit} {max 10 min 5} {
    set groups [dict create]
    set reset_groups [dict create]
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 2 -sort_by_slack] {
        set start [register_of [get_property $path_end startpoint]]
        set key [list $start [register_of [get_property $path_end endpoint]]]
        set slack [get_property $path_end slack]
        set table [expr {$start eq "rst_core_n" ? "reset_groups" : "groups"}]
        set end_pin [get_full_name [get_property $path_end endpoint]]
        if {[dict exists $ends $table $key $end_pin]} continue
        dict set ends $table $key $end_pin 1
        if {[dict exists [set $table] $key]} {
            dict with $table $key { incr count }
            continue
        }
        lassign [path_figures $path_end] levels cell_delay wire_delay
        dict set $table $key [dict create slack $slack count 1 levels $levels cell $cell_delay wire $wire_delay \
                                  arrival [get_property $path_end arrival]]
    }
    set name [expr {$kind eq "max" ? "setup" : "hold"}]
    print_groups "$name paths, $limit worst groups by start and end register" $groups $limit
    print_groups "$name paths from rst_core_n, 3 worst groups" $reset_groups 3
}
close $report
