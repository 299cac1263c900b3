# ==============================================================================
# import.tcl : changed fan-in cones into the routed database
# ==============================================================================

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

set created_insts {}
set created_nets  {}
set freed_nets    {}
set touched_nets  {}

# The database keeps hierarchical names with their brackets escaped.
proc escaped {name} {
    string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "import.tcl: no cell $name" }
    return $master
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [escaped $name]]
        lappend ::created_nets [$net getName]
    }
    return $net
}

proc new_inst {master name} {
    if {[$::block findInst $name] ne "NULL"} { error "import.tcl: $name is in the database already" }
    set inst [odb::dbInst_create $::block [master_of $master] [escaped $name]]
    lappend ::created_insts [$inst getName]
    return $inst
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "import.tcl: no instance $name" }
    return $inst
}

# ------------------------------------------------------------------------------
# Signal references of the cone data
# ------------------------------------------------------------------------------
# new NET: a net of the imported cone; pin INST PIN: the net on an output of a
# cell that the layout keeps; port NAME: an input behind its port buffer; tie
# CELL PIN: a tie cell of the ECO's own.
set tie_count 0

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "import.tcl: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [new_net $name]
        $bterm connect $net
    }
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $loads]} { error "import.tcl: port $name has loads but no port buffer" }

    # An input that the layout left unread gets the port buffer that synthesis gives every input
    set suffix [string map {[ _ ] {}} $name]
    set buffer [new_inst BUFx2_ASAP7_75t_L eco_input_$suffix]
    [$buffer findITerm A] connect $net
    set output [new_net eco_net_input_$suffix]
    [$buffer findITerm Y] connect $output
    return $output
}

proc ref_net {ref} {
    set net [resolve_ref $ref]
    lappend ::touched_nets [$net getName]
    return $net
}

proc resolve_ref {ref} {
    lassign $ref kind first second
    switch $kind {
        new  { return [new_net $first] }
        port { return [port_net $first] }
        pin {
            set iterm [[inst_of $first] findITerm $second]
            if {$iterm eq "NULL"} { error "import.tcl: no pin $first/$second" }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [new_net eco_net_[string map {[ _ ] {} $ _ . _} $first]_$second]
                $iterm connect $net
            }
            return $net
        }
        tie {
            incr ::tie_count
            set inst [new_inst $first eco_tie_$::tie_count]
            set net [new_net eco_net_tie_$::tie_count]
            [$inst findITerm $second] connect $net
            return $net
        }
        default { error "import.tcl: unknown reference $ref" }
    }
}

# ------------------------------------------------------------------------------
# Cone data
# ------------------------------------------------------------------------------
proc eco_register {name master} {
    lappend ::new_registers [[new_inst $master $name] getName]
}

proc eco_gate {name master outputs inputs} {
    set inst [new_inst $master $name]
    foreach {pin net} $outputs { [$inst findITerm $pin] connect [new_net $net] }
    foreach {pin ref} $inputs { [$inst findITerm $pin] connect [ref_net $ref] }
}

proc eco_connect {name pin ref} {
    set iterm [[inst_of $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::freed_nets [$old getName]
    }
    set net [ref_net $ref]
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

set new_registers {}
source $::env(CONES)

# ------------------------------------------------------------------------------
# Clock and scan of the new registers
# ------------------------------------------------------------------------------
# Each new register takes the clock net and scan enable of a register of the
# layout (its sibling) and is put into that register's scan chain just ahead
# of it. ECO_SIBLINGS maps a register name, without its bit, to the sibling's.
proc register_base {name} {
    set name [string map {\\[ [ \\] ]} $name]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    return $name
}

proc sibling_of {name} {
    set base [register_base $name]
    foreach {from to} $::env(ECO_SIBLINGS) {
        if {$from eq $base} { set base $to }
    }
    # The highest bit of the sibling register
    set best ""
    set best_bit -1
    foreach inst [$::block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $::new_registers [$inst getName]] >= 0} continue
        if {[register_base [$inst getName]] ne $base} continue
        set bit 0
        set plain [string map {\\[ [ \\] ]} [$inst getName]]
        regsub {\$_[A-Z0-9_]+_$} $plain {} plain
        regexp {\[([0-9]+)\]$} $plain -> bit
        if {$bit > $best_bit} { set best $inst; set best_bit $bit }
    }
    if {$best eq ""} { error "import.tcl: no register of the layout is a sibling of $name ($base)" }
    return $best
}

foreach name $new_registers {
    set inst    [inst_of $name]
    set sibling [sibling_of $name]
    foreach pin {CLK SE} {
        set net [[$sibling findITerm $pin] getNet]
        if {$net eq "NULL"} { error "import.tcl: sibling [$sibling getName] has no net on $pin" }
        [$inst findITerm $pin] connect $net
    }

    set chain_in [[$sibling findITerm SI] getNet]
    if {$chain_in eq "NULL"} { error "import.tcl: sibling [$sibling getName] is in no scan chain" }
    [$sibling findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_in
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [new_net eco_net_[string map {[ _ ] {} $ _ . _} $name]_QN]
        [$inst findITerm QN] connect $output
    }
    [$sibling findITerm SI] connect $output
    lappend touched_nets [$chain_in getName] [$output getName]
    puts "import: $name clocked and chained beside [$sibling getName]"
}

# ------------------------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------------------------
# Gates that fed only the replaced register inputs are removed, back to the
# first cell that still has a load. Registers, macros and clock cells stay.
set removed_insts {}
set queue [lsort -unique $freed_nets]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loaded 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set loaded 1; break } }
    if {$loaded} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst   [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [string match ICG* [$master getName]]} continue
        set other_load 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { set other_load 1 } }
            }
        }
        if {$other_load} continue
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [continue]}
        }]
        lappend removed_insts [$inst getName]
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
        lappend touched_nets {*}$inputs
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "new registers    [llength $new_registers]"
puts $report "cells created    [llength $created_insts]"
puts $report "nets created     [llength $created_nets]"
puts $report "cells removed    [llength $removed_insts]"
foreach name $created_insts { puts $report "created $name [[[$block findInst $name] getMaster] getName]" }
foreach name $removed_insts { puts $report "removed $name" }
close $report

set listing [open $::env(TOUCHED) w]
foreach name [lsort -unique [concat $touched_nets $created_nets]] {
    if {[$block findNet $name] ne "NULL"} { puts $listing "net $name" }
}
foreach name $created_insts { puts $listing "inst $name" }
close $listing

puts "import: [llength $created_insts] cells created, [llength $removed_insts] removed, [llength $new_registers] new registers"
write_db $::env(OUT_ODB)
