# ==============================================================================
# cell_area.tcl : netlist cells and area by unit
# ==============================================================================
# tclsh scripts/cell_area.tcl NETLIST LIBERTY... prints the cells and area of
# each unit and the standard-cell area that the floorplan takes after the scan
# swap. Ends in an error on a cell without an area.

lassign [list [lindex $argv 0] [lrange $argv 1 end]] netlist libraries
if {$netlist eq "" || ![llength $libraries]} {
    puts stderr "usage: cell_area.tcl NETLIST LIBERTY..."
    exit 2
}

# ------------------------------------------------------------------------------
# Cell areas
# ------------------------------------------------------------------------------
set areas [dict create]
foreach path $libraries {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    foreach {match name size} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.eE+-]+)} $text] {
        dict set areas $name $size
    }
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Each top-level instance belongs to the first unit whose pattern it matches.
set units {
    "search engines"                 {u_search_c*}
    "bitmap banks"                   {u_bitmap_c*}
    "request unit"                   {u_request}
    "tuning table"                   {u_tuning}
    "window fetch"                   {u_fetch}
    "channel select, grant update"   {u_select u_update}
    "grant unit"                     {u_grant}
    "feedback unit"                  {u_feedback}
    "frame control"                  {u_frame}
    "register port and resets"       {u_cfg_bridge u_core_regs u_reset_*}
    "top level"                      {*}
}
proc unit_of {instance} {
    set top [lindex [split $instance .] 0]
    if {$top eq $instance} { set top "" }
    foreach {unit patterns} $::units {
        foreach pattern $patterns { if {[string match $pattern $top]} { return $unit } }
    }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
foreach {unit patterns} $units { dict set count $unit 0; dict set area $unit 0.0; dict set flops $unit 0 }
set macro_area 0.0
set macros     0
set plain_flop_area 0.0
set scan_flop_area  0.0

set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+)\s+(\\\S+|[\w\[\]\.$]+)\s*\($} $line -> master instance]} continue
    if {$master in {module input output wire assign}} continue
    if {![dict exists $areas $master]} { error "cell_area.tcl: no area for $master ($instance)" }
    set cell_area [dict get $areas $master]
    if {[string match fakeram* $master]} {
        set macro_area [expr {$macro_area + $cell_area}]
        incr macros
        continue
    }
    set unit [unit_of [string trimleft $instance \\]]
    dict incr count $unit
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]

    # The scan swap replaces every plain flop by its twin of the same drive.
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        set twin SDF${edge}x${drive}_ASAP7_75t_$flavour
        if {![dict exists $areas $twin]} { error "cell_area.tcl: no area for $twin" }
        set plain_flop_area [expr {$plain_flop_area + $cell_area}]
        set scan_flop_area  [expr {$scan_flop_area + [dict get $areas $twin]}]
        dict incr flops $unit
    }
}
close $channel

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set total_count 0
set total_area  0.0
set total_flops 0
puts [format "%-32s %8s %8s %10s" unit cells flops "area um2"]
foreach {unit patterns} $units {
    puts [format "%-32s %8d %8d %10.1f" $unit [dict get $count $unit] [dict get $flops $unit] [dict get $area $unit]]
    incr total_count [dict get $count $unit]
    incr total_flops [dict get $flops $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-32s %8d %8d %10.1f" "standard cells" $total_count $total_flops $total_area]
puts [format "%-32s %8d %8s %10.1f" "macros" $macros "" $macro_area]
puts ""
set scan_step [expr {$scan_flop_area - $plain_flop_area}]
puts [format "netlist standard-cell area      %10.1f um2" $total_area]
puts [format "scan swap, %5d flops            %+10.1f um2" $total_flops $scan_step]
puts [format "cell area after the scan swap   %10.1f um2" [expr {$total_area + $scan_step}]]
