# ==============================================================================
# grade_analysis.tcl : grade timing and static drop of a routed layout
# ==============================================================================
# Run in the router with STEP (timing or ir), ODB, LIBS (one corner), CORNER
# and OUT in the environment. A timing session also takes SPEF, SDC, MODE,
# GRADE_SDC and SRAM_DERATES; a drop session takes POWER, LIMITS,
# PLATFORM_DIR and FLOW_DIR. Figures go to OUT, one per line, for
# scripts/grade_report.py.

set results [open $::env(OUT) w]
proc record {args} { puts $::results [join $args \t] }

proc require {path} {
    if {![file isfile $path]} { error "grade_analysis: missing input $path" }
    return $path
}

proc ps {value} { format %.1f [expr {$value * $::time_scale / 1e-12}] }

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Liberty comes first, because set_layer_rc and the drop solver take their
# resistance in the Liberty's unit. Without it the drop came out near zero.
foreach lib $::env(LIBS) { read_liberty [require $lib] }
read_db [require $::env(ODB)]
set time_scale [sta::unit_scale time]
set block [ord::get_db_block]

record database $::env(ODB)
record corner $::env(CORNER)

set sram_instances {}
set sram_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend sram_instances [$inst getName]
    lappend sram_masters [$master getName]
}
set sram_masters [lsort -unique $sram_masters]
if {![llength $sram_instances]} { error "grade_analysis: no SRAM macro in $::env(ODB)" }
record sram_count [llength $sram_instances]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Worst path of a kind, optionally from or to a set of objects, as
# {slack start end}, or an empty list where no path is constrained.
proc worst_path {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [ps [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc failing_ends {kind args} {
    llength [find_timing_paths -path_delay $kind {*}$args -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
}

proc record_path {key kind args} {
    set found [worst_path $kind {*}$args]
    if {![llength $found]} { record $key none; return }
    record $key {*}$found [failing_ends $kind {*}$args]
}

# Late cell derate of the grade file with aging and without it. The aged value
# stands inside the block that the fast role skips, so it is indented.
proc grade_aging {path} {
    set channel [open [require $path] r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_timing_derate -late\s+-cell_delay ([0-9.]+)$} $text -> fresh]
        || ![regexp -line {^\s+set_timing_derate -late -cell_delay ([0-9.]+)$} $text -> aged]} {
        error "grade_analysis: no late cell derates in $path"
    }
    expr {$aged / $fresh}
}

if {$::env(STEP) eq "timing"} {
    read_spef [require $::env(SPEF)]
    set ::clock_tree_built 1
    read_sdc [require $::env(SDC)]
    set_propagated_clock [all_clocks]

    # The grade file applies aging unless the session's role is fast.
    set aged [expr {![info exists ::env(SIGNOFF_ROLE)] || $::env(SIGNOFF_ROLE) ne "fast"}]
    set aging [expr {$aged ? [grade_aging $::env(GRADE_SDC)] : 1.0}]
    record parasitics $::env(SPEF)
    record mode $::env(MODE)
    record aging [format %.4f $aging]

    # Whole design
    foreach {check kind} {setup max hold min} {
        record ${check}_tns [ps [total_negative_slack -$kind]]
        record_path ${check}_worst $kind
    }

    # SRAM paths at each macro derate
    # Every other cell keeps its grade derate. The macros take the derate
    # under test early and late, times aging where the session is aged.
    set sram_cells [get_cells $sram_instances]
    foreach percent $::env(SRAM_DERATES) {
        set early [expr {1.0 - $percent / 100.0}]
        set late  [expr {(1.0 + $percent / 100.0) * $aging}]
        foreach master $sram_masters {
            set_timing_derate -early -cell_delay $early [get_lib_cells */$master]
            set_timing_derate -late  -cell_delay $late  [get_lib_cells */$master]
        }
        foreach {check kind} {setup max hold min} {
            record_path sram_${percent}_${check}_from $kind -from $sram_cells
            record_path sram_${percent}_${check}_to   $kind -to $sram_cells
        }
    }
}

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------
# Power of each instance from the workload table
proc read_power {path} {
    set channel [open [require $path] r]
    gets $channel header
    if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
        error "grade_analysis: $path is no power table"
    }
    set power [dict create]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set power [lindex $fields 0] [lindex $fields 5]
    }
    close $channel
    return $power
}

# SRAM power from the limits, in mW by macro
proc read_sram_power {path masters} {
    set channel [open [require $path] r]
    set text [read $channel]
    close $channel
    set power [dict create]
    foreach master $masters {
        if {![regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $text -> value]} {
            error "grade_analysis: no macro_mw for $master in $path"
        }
        dict set power $master $value
    }
    return $power
}

# Nominal supply of the first Liberty file
proc nominal_voltage {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} { error "grade_analysis: no nom_voltage in $path" }
    return $volts
}

# Worst pin of a voltage file: lowest on a power net, highest on ground.
proc worst_pin {path ground} {
    set channel [open [require $path] r]
    gets $channel
    set worst ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {$worst eq "" || ($ground ? $volts > [lindex $worst 0] : $volts < [lindex $worst 0])} {
            set worst [list $volts $instance $x $y]
        }
    }
    close $channel
    if {$worst eq ""} { error "grade_analysis: $path holds no pin" }
    return $worst
}

if {$::env(STEP) eq "ir"} {
    source [require $::env(PLATFORM_DIR)/setRC.tcl]
    source [require $::env(FLOW_DIR)/layer_rc.tcl]

    # The table and the solver name instances without escapes.
    set power [read_power $::env(POWER)]
    set missing 0
    foreach inst [$block getInsts] {
        if {![dict exists $power [string map {\\ {}} [$inst getName]]]} { incr missing }
    }
    set sram_names [lmap name $sram_instances { string map {\\ {}} $name }]
    if {$missing || [dict size $power] != [llength [$block getInsts]]} {
        error "grade_analysis: the power table and $::env(ODB) differ ($missing instances without power, [dict size $power] rows for [llength [$block getInsts]] instances)"
    }

    set logic_watts 0.0
    dict for {name watts} $power {
        if {$name in $sram_names} continue
        set logic_watts [expr {$logic_watts + $watts}]
        if {$watts > 0} { set_pdnsim_inst_power -inst $name -power $watts }
    }

    set volts [nominal_voltage [lindex $::env(LIBS) 0]]
    set_pdnsim_net_voltage -net VDD -voltage $volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    record power $::env(POWER)
    record supply $volts
    record logic_mw [format %.2f [expr {$logic_watts * 1e3}]]

    # SRAM cases
    # The SRAMs take the workload power of their own models, the limits' figure
    # alone, and both, which is how the sign-off command adds that figure.
    set assumed [read_sram_power $::env(LIMITS) $sram_masters]
    foreach case {workload assumed added} {
        set sram_watts 0.0
        foreach name $sram_names {
            set master [[[$block findInst $name] getMaster] getName]
            set own [dict get $power $name]
            set extra [expr {[dict get $assumed $master] * 1e-3}]
            switch $case {
                workload { set watts $own }
                assumed  { set watts $extra }
                added    { set watts [expr {$own + $extra}] }
            }
            set sram_watts [expr {$sram_watts + $watts}]
            set_pdnsim_inst_power -inst $name -power $watts
        }

        # The M9 straps are the block's supply pins, and each is a source
        # over its whole length.
        foreach net {VDD VSS} {
            set file [file rootname $::env(OUT)]_${case}_$net.csv
            analyze_power_grid -net $net -source_type FULL -voltage_file $file
            lassign [worst_pin $file [expr {$net eq "VSS"}]] pin_volts instance x y
            set drop [expr {$net eq "VSS" ? $pin_volts : $volts - $pin_volts}]
            record ir $case $net [format %.2f [expr {$sram_watts * 1e3}]] [format %.2f [expr {$drop * 1e3}]] \
                [format %.3f [expr {100.0 * $drop / $volts}]] $instance $x $y
        }
    }
}

close $results
puts "grade_analysis: $::env(STEP) session written to $::env(OUT)"
