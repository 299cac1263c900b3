# ==============================================================================
# ci_clock_late_register.tcl : tree with a delayed port register for clock_skew
# ==============================================================================
# Run in the router with ODB (a layout after the tree) and OUT in the
# environment. Six buffers in series go in front of the clock pin of one
# request-stream register, which puts it far from the mean and widens the skew.

read_db $::env(ODB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

set flop ""
foreach inst [$block getInsts] {
    if {[string match {u_request.request_alloc_id*} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "" || $master eq "NULL"} { error "ci_clock_late_register.tcl: no request register or buffer found" }

set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y
for {set stage 0} {$stage < 6} {incr stage} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block late_clock_net_$stage]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
}
$clock_pin connect $net
puts "late clock: [$flop getName] behind six buffers"

write_db $::env(OUT)
