# ==============================================================================
# write_netlist.tcl : functional netlist of a saved layout
# ==============================================================================
# laypnr -no_init -exit tools/pnr/write_netlist.tcl with ODB and NETLIST in the
# environment. Scan outputs leave the netlist, because the RTL ties them low
# and the proof holds scan enable at 0. Tap cells have no function.

read_db $::env(ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
