# ==============================================================================
# eco_image.tcl : PNG picture of the ECO's new and spare cells
# ==============================================================================
# DEF, LEFS and IMAGE come from the environment. Run with
# QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/eco_image.tcl

foreach lef $env(LEFS) {
    read_lef $lef
}
read_def $env(DEF)

# Routing and supplies hidden; the ECO's cells in the first highlight colour,
# the spare cells in the second
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    select -type Inst -name "eco_*" -highlight 0
    select -type Inst -name "u_core_regs.channel_enable*" -highlight 0
    select -type Inst -name "u_cfg_bridge.hold_wdata?1\[6-9\]*" -highlight 0
    select -type Inst -name "u_cfg_bridge.creq_wdata?1\[6-9\]*" -highlight 0
    select -type Inst -name "spare_*" -highlight 1
    gui::fit
    save_image -width 1200 $env(IMAGE)
    gui::hide
}
gui::show $view false

if {![file exists $env(IMAGE)]} {
    puts "eco_image: no picture was written"
    exit 1
}
