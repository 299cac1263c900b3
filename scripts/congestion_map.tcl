# ==============================================================================
# congestion_map.tcl : routing congestion picture of a placed layout
# ==============================================================================
# DEF, LEFS, LAYERS, ADJUSTMENTS (pairs of layer range and share) and IMAGE
# come from the environment. Run with
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/congestion_map.tcl
# The picture comes from the open global router run again on the DEF, at the
# flow's layers and adjustments, so its overflow can differ slightly from the
# layout run's own figures, which the route log gives.

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF)

set_routing_layers -signal $env(LAYERS) -clock $env(LAYERS)
foreach {layers share} $env(ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion

# Cells and nets hidden, so that the heat map and the macros show
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::fit
    save_image -width 800 $env(IMAGE)
    gui::hide
}
gui::show $view false

if {![file exists $env(IMAGE)]} {
    puts "congestion_map: no picture was written"
    exit 1
}
