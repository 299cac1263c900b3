# ==============================================================================
# metal_image.tcl : PNG picture of release 1.3's spares and changed nets
# ==============================================================================
# DEF, LEFS, TOUCHED (the changed nets) and IMAGE come from the environment,
# and WINDOW (x0 y0 x1 y1 in um) zooms in. Run with
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/metal_image.tcl

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF)
set block [ord::get_db_block]

set changed {}
set listing [open $env(TOUCHED)]
foreach line [split [read $listing] \n] {
    if {[string trim $line] ne ""} { lappend changed [string trim $line] }
}
close $listing

# A spare is used once an input has left its group's tie net
set used {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getName] ne "spare_${group}_low"} {
            lappend used [$inst getName]
            break
        }
    }
}
puts "metal_image: [llength $used] spares used: $used"

# Other wires and supplies hidden; used spares and the changed nets in the
# first highlight colour, the spares left in the second
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name "spare_*" -highlight 1
    foreach name $used { select -type Inst -name $name -highlight 0 }
    foreach name $changed { select -type Net -name $name -highlight 0 }
    gui::fit
    if {[info exists env(WINDOW)]} {
        save_image -area $env(WINDOW) -width 1200 $env(IMAGE)
    } else {
        save_image -width 1200 $env(IMAGE)
    }
    gui::hide
}
gui::show $view false

if {![file exists $env(IMAGE)]} {
    puts "metal_image: no picture was written"
    exit 1
}
