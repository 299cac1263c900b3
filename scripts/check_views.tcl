# ==============================================================================
# check_views.tcl : port slack under one constraint file
# ==============================================================================
# Run in sta with LIBS (one corner), NETLIST, SPEF, SDC, READ (view or
# project) and OUT in the environment. Writes the worst setup and hold slack
# in ps of each port group, and the slack at each port pin, to OUT.

# The kit's SIMPLE libraries carry timing groups on output ports, which the
# timer skips.
suppress_msg 1212

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design grant_scheduler

# A view is read as any timer would. The project's constraints are read as
# the sign-off command reads them: parasitics first and the tree marked built,
# so that the helper resolves its budgets on the routed arrivals.
if {$::env(READ) eq "view"} {
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    source $::env(SDC)
    set_propagated_clock [all_clocks]
}
puts "check_views: loaded"

# Checks that the sign-off command times as well
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port groups, as the constraints arrange them
set groups {
    request_stream   {req_valid req_data[*] req_ready}
    grant_outputs    {gnt*_valid gnt*_data[*]}
    grant_inputs     {gnt*_ready gnt_frame_start gnt_frame_index[*]}
    burst_feedback   {burst*_valid burst*_data[*]}
    register_inputs  {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    register_outputs {cfg_ack cfg_rdata[*]}
    test_inputs      {scan_en test_mode scan_in[*]}
    test_outputs     {scan_out[*]}
    resets           {rst_core_n rst_reg_n}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Worst slack of the paths that start or end at some ports; INF without one
proc worst_slack {inputs outputs side} {
    set slacks {}
    foreach {option ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} continue
        foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            lappend slacks [get_property $path slack]
        }
    }
    if {![llength $slacks]} { return INF }
    return [tcl::mathfunc::min {*}$slacks]
}

set out [open $::env(OUT) w]
dict for {group patterns} $groups {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {[info exists member($name)]} { error "check_views: $name is in $member($name) and $group" }
        set member($name) $group
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set count [expr {[llength $inputs] + [llength $outputs]}]
    puts $out [join [list group $group $count [worst_slack $inputs $outputs max] [worst_slack $inputs $outputs min]] \t]
}

# The slack at a port pin also follows the port's own delay where no path
# ends, so the ports are compared one by one as well.
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {![info exists member($name)]} { error "check_views: $name is in no port group" }
    puts $out [join [list port $name $member($name) [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $out
puts "check_views: done"
