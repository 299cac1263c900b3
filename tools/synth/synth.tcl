# ==============================================================================
# synth.tcl : gatesyn synthesis of grant_scheduler
# ==============================================================================
#
# gatesyn tools/synth/synth.tcl OUT_DIR
# Environment: DESIGN_TOP, RTL_FILES, RTL_INCLUDES, SYNTH_LIBS (slow corner,
# standard cells first, macros last), SYNTH_SDC, GRADE_SDC, SYNTH_THREADS,
# DONT_USE_CELLS and, for trials only, SYNTH_PARAMETERS (NAME=VALUE of the top).

set out_dir [lindex $argv 0]
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
set source_args {}
foreach folder $::env(RTL_INCLUDES) { lappend source_args -include $folder }
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) { lappend source_args -parameter $setting }
}
read_rtl -top $::env(DESIGN_TOP) -unit_per_file -ignore_assertions {*}$source_args {*}$::env(RTL_FILES)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the source keeps its own flop, so that sign-off can pair
# each one with the RTL and the scan swap finds a plain flop to replace.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------
# Reading the grade file first opens its folder to the mode file, which sources it again.
read_sdc -read_dir [file dirname $::env(GRADE_SDC)] $::env(GRADE_SDC)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort medium -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist $out_dir/$::env(DESIGN_TOP).v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
