# ==============================================================================
# grade.sdc : grade limits and derates, generated
# ==============================================================================

# Kit transition limit 227.0 ps, from 26 Liberty files
set_max_transition 120.0 [current_design]
set_max_transition -data_path  120.0 [all_clocks]
set_max_transition -clock_path 80.0 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.9500
set_timing_derate -late  -cell_delay 1.0500
set_timing_derate -early -net_delay  0.9500
set_timing_derate -late  -net_delay  1.0500
set_timing_derate -early -cell_delay 0.9000 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late  -cell_delay 1.1000 [get_lib_cells */fakeram7_256x34]
set_timing_derate -early -cell_delay 0.9000 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.1000 [get_lib_cells */fakeram7_64x256]
set_timing_derate -early -cell_delay 0.9000 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.1000 [get_lib_cells */fakeram_256x64]

# End-of-life aging on late cell delays, left out at the fast corner so that
# hold there is checked fresh. At the slow corner it also lengthens the capture
# clock of a hold check beyond the common path, which is pessimistic.
if {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) ne "fast"} {
    set_timing_derate -late -cell_delay 1.1130
    set_timing_derate -late -cell_delay 1.1660 [get_lib_cells */fakeram7_256x34]
    set_timing_derate -late -cell_delay 1.1660 [get_lib_cells */fakeram7_64x256]
    set_timing_derate -late -cell_delay 1.1660 [get_lib_cells */fakeram_256x64]
}
