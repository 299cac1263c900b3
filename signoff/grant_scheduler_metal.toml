# ==============================================================================
# grant_scheduler_metal.toml : sign-off configuration of release 1.3
# ==============================================================================

include = ["signoff/grant_scheduler.limits.toml"]
name    = "grant_scheduler-metal"
design  = "build/metal/design.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The layout of the metal-only change, and its synthesized netlist of the
# patched RTL, which the equivalence check takes as the netlist after the
# functional change.
[files]
synth = "build/metal/synth/grant_scheduler.v"
def   = "build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.def"
gds   = "build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------------
# Release 1.3 starts from the release 1.2 final layout as make rebuilds it.
# Every cell, its place and the fill stay, and so do ports, pins, outline and
# the clock tree. The fix's wires lie on M1 to M5 and V1 to V4, so the clock
# trunk layers M6 and M7, the supply layers M8 and M9 and the vias from V5 up
# are held (Design Specification, sections 10.3 and 10.5).
[frozen]
start  = "build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only change on the spare cells of release 1.2"

# ------------------------------------------------------------------------------
# Static drop budget
# ------------------------------------------------------------------------------
# 2.5% of the 0.63 V rail, 15.75 mV (Design Specification, section 8.5), which
# is 2.25% of the 0.70 V rail that the drop check reads. A configuration cannot
# set a tighter ir_drop_pct than the locked limits file, so it is a goal.
[[goal]]
figure = "ir_drop_pct"
max    = 2.25

# ------------------------------------------------------------------------------
# Targets of the metal-only change (Design Specification, section 10.5)
# ------------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 16

[[goal]]
figure = "setup_slack_given_up_ns"
value  = "0.102976 - setup_slack_ns"
max    = 0.020

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Committed in views/metal, written again by `make metal-views` from the layout.
[[rebuilt]]
committed = "views/metal/grant_scheduler.lef"
built     = "build/metal/views/grant_scheduler.lef"

[[rebuilt]]
committed = "views/metal/grant_scheduler_slow.lib"
built     = "build/metal/views/grant_scheduler_slow.lib"

[[rebuilt]]
committed = "views/metal/grant_scheduler_fast.lib"
built     = "build/metal/views/grant_scheduler_fast.lib"

[[rebuilt]]
committed = "views/metal/func.sdc"
built     = "build/metal/views/func.sdc"

[[rebuilt]]
committed = "views/metal/shift.sdc"
built     = "build/metal/views/shift.sdc"

[[rebuilt]]
committed = "views/metal/grade.sdc"
built     = "build/metal/views/grade.sdc"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------
# The platform's models OR a write into the old word, and fakeram7_64x256 ships
# an empty stub, so each macro takes the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
# Register addresses are word aligned, no register holds write data above bit
# 19, and a DBRu word carries nothing in bits 15:9 and 63:32 (Interface
# Specification, sections 3.1 and 7).
[[allow]]
what   = "unread_input"
names  = [
    "cfg_addr[0]", "cfg_addr[1]",
    "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
    "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
    "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]",
    "req_data[15]", "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]",
    "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]", "req_data[42]",
    "req_data[43]", "req_data[44]", "req_data[45]", "req_data[46]", "req_data[47]", "req_data[48]",
    "req_data[49]", "req_data[50]", "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]",
    "req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
    "req_data[61]", "req_data[62]", "req_data[63]",
]
reason = "reserved bits of the DBRu word, the byte offset of a register address, and write data above the widest register field, the channel enables at bits 19:16"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.stage1", "u_reset_core.stage2"]
reason = "asserted asynchronously, released through two flops with asynchronous clear"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg.stage1", "u_reset_reg.stage2"]
reason = "asserted asynchronously, released through two flops with asynchronous clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_bridge.request_level", "u_cfg_bridge.done_level", "u_cfg_bridge.active_level"]
reason = "four-phase handshake levels of the register port, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.hold_addr", "u_cfg_bridge.hold_wdata", "u_cfg_bridge.hold_write"]
to     = ["u_cfg_bridge.creq_addr", "u_cfg_bridge.creq_wdata", "u_cfg_bridge.creq_write"]
reason = "held on clk_reg while the request level is up; the core captures them when its synchronized request level rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_bridge.rdata_hold"]
to     = ["u_cfg_bridge.cfg_rdata"]
reason = "held on clk_core while the done level is up; the port captures it when its synchronized done level rises"


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The project's checks that are new with release 1.3, each planted on its own
# inputs as make signoff runs it: the mask-change report on a copy of the
# release 1.3 GDS with one cell moved by a site and on one with a filler taken
# out, and the checksum check of the rebuilt release 1.2 layout.
[[fault]]
name    = "mask_cell_moved"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.gds", "build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.gds"]
build   = "make -f tests/cases/faults.mk gds-cell-moved PLANT=yes FAULT_GDS=build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.gds"
command = "make mask-diff THREADS=2 FIRST_CPU=12"
says    = "MASK_DIFF FAIL"

[[fault]]
name    = "mask_filler_removed"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.gds", "build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.gds"]
build   = "make -f tests/cases/faults.mk gds-filler-removed PLANT=yes FAULT_GDS=build/flow/orfs/results/asap7/grant_scheduler/metal/6_final.gds"
command = "make mask-diff THREADS=2 FIRST_CPU=12"
says    = "MASK_DIFF FAIL"

[[fault]]
name    = "release_1_2_layout_changed"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.def", "build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.gds"]
build   = "make -f tests/cases/faults.mk release-12-layout-changed PLANT=yes"
command = "python3 scripts/eco_base.py --def build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.def --gds build/flow/orfs/results/asap7/grant_scheduler/eco/6_final.gds --expected metal/release_1_2.sha256"
says    = "FAIL def checksum"
