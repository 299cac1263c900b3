# ==============================================================================
# ci_unconnected_supply.tcl : placed layout with a floating supply pin
# ==============================================================================
# Run in the router with ODB (a placed layout) and OUT in the environment.
# The VDD pin of one flop and the VSS pin of one SRAM lose their nets.

read_db $::env(ODB)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set sram [$block findInst u_bitmap_c0_even.u_sram.u_macro]
if {$flop eq "" || $sram eq "NULL"} { error "ci_unconnected_supply.tcl: no flop or SRAM found" }

[$flop findITerm VDD] disconnect
[$sram findITerm VSS] disconnect
puts "floating: [$flop getName]/VDD, [$sram getName]/VSS"

write_db $::env(OUT)
