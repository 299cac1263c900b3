# ==============================================================================
# scan_spare_used.tcl : a spare scan flop put to use off the chains
# ==============================================================================
# Run in the router with ODB (the ECO's routed layout), OUT (a database) and
# DEF (its DEF) in the environment. The data input of spare scan flop
# spare_0_9 leaves its group's tie net for a functional net, as a metal fix
# that uses the spare without stitching it into a chain would leave it. The
# scan checks must then find a scan flop on no chain.

read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst spare_0_9]
if {$flop eq "NULL"} { error "scan_spare_used.tcl: no spare_0_9 in $::env(ODB)" }
set functional [$block findNet _000001_]
if {$functional eq "NULL"} { error "scan_spare_used.tcl: no net _000001_ in $::env(ODB)" }
# A fix takes the spare's dont_touch off before it rewires it.
$flop setDoNotTouch 0
set data [$flop findITerm D]
$data disconnect
$data connect $functional
write_db $::env(OUT)
write_def $::env(DEF)
puts "scan_spare_used.tcl: spare_0_9/D moved to [$functional getName]"
