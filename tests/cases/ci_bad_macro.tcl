# ==============================================================================
# ci_bad_macro.tcl : placed layout with illegal macros for ci_checks
# ==============================================================================
# Run in the router with ODB (a placed layout) and OUT in the environment.
# One tuning bank is turned R90, the other is moved off the M4 tracks and
# into the notch, and an Alloc-ID bank is left unfixed.

read_db $::env(ODB)
set block [ord::get_db_block]

set tune_even [$block findInst u_tuning.u_tune_even.u_macro]
set tune_odd  [$block findInst u_tuning.u_tune_odd.u_macro]
set alloc_odd [$block findInst u_request.u_alloc_odd.u_macro]
foreach inst [list $tune_even $tune_odd $alloc_odd] {
    if {$inst eq "NULL"} { error "ci_bad_macro.tcl: a macro is missing" }
}

# A fixed instance can be neither turned nor moved, so each is freed first.
foreach inst [list $tune_even $tune_odd $alloc_odd] { $inst setPlacementStatus PLACED }
$tune_even setOrient R90
lassign [$tune_odd getLocation] x y
$tune_odd setLocation [expr {[[$block getDieArea] xMax] - 5000}] [expr {$y + 10}]
foreach inst [list $tune_even $tune_odd] { $inst setPlacementStatus FIRM }

write_db $::env(OUT)
