# ==============================================================================
# pdn.tcl : rails, M5 straps and an M8/M9 mesh
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M6 and M7 carry no straps, so the M5 straps reach the mesh through stacked
# vias. The M9 straps are the block's supply pins. The M8 straps are kept at
# 0.64 um, because each stack's M6 pad is as tall as the M8 strap is wide and
# the kit allows M6 at most 0.64 um across its track direction. M9 carries no
# signals, so its pairs stand every 10.8 um and every M8 run to a pin is
# 5.4 um at most.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 0.64 -spacing 0.64  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6  -spacing 1.6   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The V6 cuts of pdngen's default arrays stand closer than the kit's spacing
# rule, and so do the V8 cuts, so both stacks get an explicit cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The core's M5 straps cross the bitmap banks and tap their M4 supply stripes.
# The Alloc-ID and tuning banks are too narrow for that: two or three strap
# pairs and eight to twelve stacks fed each of them. Their own grid sets a
# pair every 1.8 um and stacks it to the M8 straps.
define_pdn_grid -name sram_upper -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x34} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_upper -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 1.0
add_pdn_connect -grid sram_upper -layers {M4 M5}
add_pdn_connect -grid sram_upper -layers {M5 M8} -cut_pitch {0.34 0.08}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
