# ==============================================================================
# clock_pins.tcl : register clock pins behind the port budgets
# ==============================================================================
# Run in sta from the repository root with LIBS (one corner), NETLIST, SPEF,
# SDC and OUT in the environment, once for each mode and corner. Writes one
# line for each clock to OUT: clock, pin, early and late arrival in ps.

# The kit's SIMPLE libraries carry timing groups on output ports, which the
# timer skips.
suppress_msg 1212

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design grant_scheduler
read_spef $::env(SPEF)

# Constraints as the sign-off command reads them
set ::clock_tree_built 1
source $::env(SDC)

# Pin that the helper picks, with its arrival
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "clock_pins: $name has no reference pin, so the tree is not built or not propagated"
    }
    set pin [lindex $words 3]

    # The redirect runs its command in a scope of its own
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_pins: no rising arrival of $name at [get_full_name $pin]"
    }
    puts $out [join [list $name [get_full_name $pin] $early $late] \t]
    puts "clock_pins: $name [get_full_name $pin] $early $late"
}
close $out
