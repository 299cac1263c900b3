# ==============================================================================
# layout_image.tcl : PNG picture of a layout stage
# ==============================================================================
# DEF, LEFS and IMAGE come from the environment. Run with
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF)

# Supplies hidden, so that cells and macros stay visible
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::fit
    save_image -width 800 $env(IMAGE)
    gui::hide
}
gui::show $view false

if {![file exists $env(IMAGE)]} {
    puts "layout_image: no picture was written"
    exit 1
}
