# ==============================================================================
# geometry.tcl : L outline read back from the database
# ==============================================================================

# Die width, height and the inner corner of the notch, in microns.
proc l_outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    if {[llength $xs] != 6} { error "geometry.tcl: the die has [llength $xs] corners, not the six of an L" }
    set width  [tcl::mathfunc::max {*}$xs]
    set height [tcl::mathfunc::max {*}$ys]
    foreach x $xs y $ys {
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} { return [list $width $height $x $y] }
    }
    error "geometry.tcl: the die has no inner corner"
}
