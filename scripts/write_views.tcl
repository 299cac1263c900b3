# ==============================================================================
# write_views.tcl : timing model and abstract of the routed block
# ==============================================================================
# Run in the router with ODB, SPEF, SDC, LIBS (one corner), CORNER, LEF (or
# empty) and OUT in the environment, once for each corner, because a session
# with several corners loaded gives the fast model the slow clock-to-output.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)

# The SDC has no driving cell, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The model carries the tree's latency in its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name grant_scheduler_$::env(CORNER) $::env(OUT)/grant_scheduler_$::env(CORNER).lib
puts "write_views: grant_scheduler_$::env(CORNER).lib"

if {$::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    puts "write_views: [file tail $::env(LEF)]"
}
