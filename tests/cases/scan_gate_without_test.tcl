# ==============================================================================
# scan_gate_without_test.tcl : clock gates deaf to test mode for scan_flush
# ==============================================================================
# Run in the router with ODB (a placed layout) and OUT in the environment.
# The test enable of every clock gate is moved onto its functional enable, so
# gated flops stop shifting while the chains still trace correctly.

read_db $::env(ODB)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $enable
    incr moved
}
if {!$moved} { error "scan_gate_without_test.tcl: no clock gate found" }
puts "clock gates without test enable: $moved"

write_db $::env(OUT)
