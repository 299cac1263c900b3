# ==============================================================================
# patch.tcl : hand-written gate change of release 1.3
# ==============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

# The database keeps hierarchical names with their brackets escaped.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# Words of the local region are decoded from the register port's held
# address. In release 1.2 these nets carry (a is creq_addr):
#   net697                 a[2]
#   _001042_               ~a[3]
#   net7492, _001050_      ~a[10], ~a[11]
#   eco_net_eco_cell_71_Y  a[9:4] == 0
#   eco_net_eco_cell_72_Y  word 1 (CONTROL)
#   eco_net_eco_cell_100_Y word 0 (ID)
#   eco_net_eco_cell_98_Y  a local read is captured in this cycle
#   _026445_               next read data, bit 1
# New nets of the change
set new_nets {
    metal_word_high_set
    metal_word_low_clear_n
    metal_word_1_or_3
    metal_word_1_or_3_n
    metal_word_3
    metal_read_data_1
}

# Each edit: instance, pin, net before, net after, and the part of the RTL
# change that it makes. The spares come from group 16, the group nearest the
# address decode, the read gates of CONTROL and the read data flops. Address
# bits are taken from nets without wire on M6 or M7 (not the buffered net7493
# and net9113), because a changed net is routed anew below M6.
set edits {
    spare_16_0  A   spare_16_low  _001050_                "CHANNEL_EN decode: a[11] clear"
    spare_16_0  B   spare_16_low  net7492                 "CHANNEL_EN decode: a[10] clear"
    spare_16_0  Y   {}            metal_word_high_set     "CHANNEL_EN decode: a[11:10] not zero"
    spare_16_3  A1  spare_16_low  net697                  "CHANNEL_EN decode: a[2] set"
    spare_16_3  A2  spare_16_low  net697                  "CHANNEL_EN decode: a[2] set"
    spare_16_3  B   spare_16_low  eco_net_eco_cell_71_Y   "CHANNEL_EN decode: a[9:4] clear"
    spare_16_3  Y   {}            metal_word_low_clear_n  "CHANNEL_EN decode: not a[2] with a[9:4] clear"
    spare_16_1  A   spare_16_low  metal_word_high_set     "word 1 or 3"
    spare_16_1  B   spare_16_low  metal_word_low_clear_n  "word 1 or 3"
    spare_16_1  Y   {}            metal_word_1_or_3       "word 1 or 3"
    spare_16_6  A   spare_16_low  metal_word_1_or_3       "word 3: a[3] set"
    spare_16_6  Y   {}            metal_word_1_or_3_n     "word 3: a[3] set"
    spare_16_2  A1  spare_16_low  metal_word_1_or_3_n     "word 3: a[3] set"
    spare_16_2  A2  spare_16_low  metal_word_1_or_3_n     "word 3: a[3] set"
    spare_16_2  B   spare_16_low  _001042_                "word 3: a[3] set"
    spare_16_2  Y   {}            metal_word_3            "word 3: a[3] set"
    eco_cell_76 D   eco_net_eco_cell_72_Y metal_word_3    "channel_en_write replaces control_write at the enable flops"
    eco_cell_114 A2 eco_net_eco_cell_72_Y metal_word_1_or_3 "WORD_CHANNEL_EN reads the enables, bit 16"
    eco_cell_133 A2 eco_net_eco_cell_72_Y metal_word_1_or_3 "WORD_CHANNEL_EN reads the enables, bit 17"
    eco_cell_141 B  eco_net_eco_cell_72_Y metal_word_1_or_3 "WORD_CHANNEL_EN reads the enables, bits 18 and 19"
    eco_cell_101 A2 eco_net_eco_cell_100_Y spare_16_low   "IDENTITY bit 0 cleared"
    eco_cell_101 A3 eco_net_eco_cell_100_Y spare_16_low   "IDENTITY bit 0 cleared"
    spare_16_4  A1  spare_16_low  _026445_                "IDENTITY bit 1 set"
    spare_16_4  A2  spare_16_low  _026445_                "IDENTITY bit 1 set"
    spare_16_4  B1  spare_16_low  eco_net_eco_cell_98_Y   "IDENTITY bit 1 set"
    spare_16_4  B2  spare_16_low  eco_net_eco_cell_100_Y  "IDENTITY bit 1 set"
    spare_16_4  Y   {}            metal_read_data_1       "IDENTITY bit 1 set"
    u_core_regs.creq_rdata[1]$_SDFFE_PP0P_ D _026445_ metal_read_data_1 "IDENTITY bit 1 set"
}

# ------------------------------------------------------------------------------
# New nets
# ------------------------------------------------------------------------------
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} { error "patch.tcl: net $name is in the database already" }
    odb::dbNet_create $block $name
}

# ------------------------------------------------------------------------------
# Edits, each checked against the connection that it replaces
# ------------------------------------------------------------------------------
set touched {}
set report [open $::env(REPORT) w]
puts $report [format "%-40s %-4s %-24s %-24s %s" instance pin before after change]
foreach {inst_name pin before after change} $edits {
    set inst [$block findInst [escaped $inst_name]]
    if {$inst eq "NULL"} { error "patch.tcl: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch.tcl: $inst_name has no pin $pin" }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$current ne $before} { error "patch.tcl: $inst_name/$pin is on '$current', not '$before'" }
    set target [$block findNet $after]
    if {$target eq "NULL"} { error "patch.tcl: no net $after" }
    # Spares are under dont_touch, which holds for the edit too
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} { $iterm disconnect }
    $iterm connect $target
    $inst setDoNotTouch $held
    lappend touched {*}[expr {$before eq "" ? "" : $before}] $after
    puts $report [format "%-40s %-4s %-24s %-24s %s" $inst_name $pin [expr {$before eq "" ? "-" : $before}] $after $change]
}

# ------------------------------------------------------------------------------
# Spares used and left, by group
# ------------------------------------------------------------------------------
set used {}
set left {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_(\d+)$} $name -> group index]} continue
    set on_tie 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne "spare_${group}_low"} { set on_tie 0 }
    }
    dict lappend [expr {$on_tie ? "left" : "used"}] $group "$name [[$inst getMaster] getName]"
}
puts $report ""
puts $report "spares used"
dict for {group cells} $used { puts $report "  group $group: [join [lsort $cells] {, }]" }
puts $report "spares left by group"
foreach group [lsort -integer [dict keys $left]] {
    puts $report "  group $group: [llength [dict get $left $group]]"
}
close $report

set listing [open $::env(TOUCHED) w]
foreach name [lsort -unique $touched] { puts $listing $name }
close $listing
puts "patch: [expr {[llength $edits] / 5}] pin edits, [llength [lsort -unique $touched]] nets changed"

write_db $::env(OUT_ODB)
