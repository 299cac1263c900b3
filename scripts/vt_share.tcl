# ==============================================================================
# vt_share.tcl : SLVT share of the placed standard cells
# ==============================================================================
# openroad -no_init -exit scripts/vt_share.tcl with DEF and LEFS in the
# environment, or the router with ODB. SLVT_LIMIT_PCT (35 unless set) is the
# highest share that passes.

set limit_pct [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? double($::env(SLVT_LIMIT_PCT)) : 35.0}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[info exists ::env(ODB)]} {
    if {![file isfile $::env(ODB)]} { error "vt_share: no database $::env(ODB)" }
    read_db $::env(ODB)
    set source "database $::env(ODB)"
} elseif {[info exists ::env(DEF)] && [info exists ::env(LEFS)]} {
    foreach path [concat $::env(LEFS) [list $::env(DEF)]] {
        if {![file isfile $path]} { error "vt_share: no file $path" }
    }
    foreach lef $::env(LEFS) { read_lef $lef }
    read_def $::env(DEF)
    set source "DEF $::env(DEF) with [llength $::env(LEFS)] LEF files"
} else {
    error "vt_share: set ODB, or DEF and LEFS"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { error "vt_share: no design read" }
puts "read $source: [llength [$block getInsts]] instances"

# ------------------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------------------
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) carry
# no logic and are left out, and so are macros.
set flavours {L LVT SL SLVT R RVT SRAM SRAM}
set counts   [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set excluded [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {![$inst isPlaced]} { incr unplaced; continue }
    if {![string match CORE* $type]} {
        dict incr excluded "$type $name"
        continue
    }
    if {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILL|DECAP|TAPCELL)} $name]} {
        dict incr excluded "$type $name"
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> tag] || ![dict exists $flavours $tag]} {
        error "vt_share: no threshold flavour in the name of $name"
    }
    dict incr counts [dict get $flavours $tag]
}

set total 0
dict for {flavour count} $counts { incr total $count }
if {!$total} { error "vt_share: no placed standard cell" }
if {$unplaced} { puts "not counted: $unplaced unplaced instances" }
dict for {key count} $excluded { puts [format "not counted: %6d %s" $count $key] }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts ""
puts [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-8s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]

set share_pct [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share_pct]
if {$share_pct > $limit_pct} {
    error [format "vt_share: SLVT cells are %.2f%% of standard cells, above %.1f%%" $share_pct $limit_pct]
}
puts [format "vt_share: SLVT %.2f%% of %d standard cells, within %.1f%%" $share_pct $total $limit_pct]
