# ==============================================================================
# grant_scheduler.toml : sign-off configuration of the flat block
# ==============================================================================

include = "signoff/grant_scheduler.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
[files]
synth = "build/flow/synth/grant_scheduler.v"
def   = "build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
gds   = "build/flow/orfs/results/asap7/grant_scheduler/base/6_final.gds"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Committed in views/, written again by `make views` from the routed layout.
[[rebuilt]]
committed = "views/grant_scheduler.lef"
built     = "build/views/grant_scheduler.lef"

[[rebuilt]]
committed = "views/grant_scheduler_overlap.lef"
built     = "build/views/grant_scheduler_overlap.lef"

[[rebuilt]]
committed = "views/grant_scheduler_slow.lib"
built     = "build/views/grant_scheduler_slow.lib"

[[rebuilt]]
committed = "views/grant_scheduler_fast.lib"
built     = "build/views/grant_scheduler_fast.lib"

[[rebuilt]]
committed = "views/func.sdc"
built     = "build/views/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built     = "build/views/shift.sdc"

[[rebuilt]]
committed = "views/grade.sdc"
built     = "build/views/grade.sdc"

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
# 15, and a DBRu word carries nothing in bits 15:9 and 63:32 (Interface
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
reason = "reserved bits of the DBRu word, the byte offset of a register address, and write data above the widest register field"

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
# Goals
# ------------------------------------------------------------------------------
# The static drop budget of each rail is 2.5% of the 0.63 V rail, 15.75 mV
# (Design Specification, section 8.5), which is 2.25% of the 0.70 V rail that
# the drop check reads. A configuration cannot set a tighter ir_drop_pct than
# the locked limits file, so the budget stands here as a goal.
[[goal]]
figure = "ir_drop_pct"
max    = 2.25

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each entry damages the input of one project check in the copy, then runs
# that check on the final layout as make signoff does. BUILD=build puts that
# layout outside the results folder that make would bring up to date first,
# because the copy lacks the layout's intermediate files. The four-state
# check has no make target and runs as its script.
[[fault]]
name    = "reset_sync_no_clear"
build   = "make -f tests/cases/faults.mk reset-sync-no-clear PLANT=yes"
command = "tools/sim/xcheck.sh"
says    = "XCHECK FAIL"

[[fault]]
name    = "scan_crossed_chains"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb"]
build   = "make -f tests/cases/faults.mk scan-crossed-chains PLANT=yes"
command = "make scan-flush BUILD=build SCAN_ODB=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb"
says    = "ends at scan_out[1], not scan_out[0]"

[[fault]]
name    = "clock_late_register"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb", "build/flow/orfs/results/asap7/grant_scheduler/base/6_final.spef"]
build   = "make -f tests/cases/faults.mk clock-late-register PLANT=yes"
command = "make clock-skew BUILD=build THREADS=3 FIRST_CPU=12 SKEW_ODB=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb SKEW_PARASITICS=spef"
says    = "FAIL clk_core: port register u_request.request_alloc_id"

[[fault]]
name    = "clock_trunk_off_layer"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb"]
build   = "make -f tests/cases/faults.mk clock-trunk-off-layer PLANT=yes"
command = "make clock-layers BUILD=build THREADS=3 FIRST_CPU=12 LAYERS_ODB=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb"
says    = "wires off M6 and M7, first M3"

[[fault]]
name    = "hold_on_port"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb", "build/flow/orfs/results/asap7/grant_scheduler/base/6_final.spef"]
build   = "make -f tests/cases/faults.mk hold-on-port PLANT=yes"
command = "make interface-slack BUILD=build THREADS=3 FIRST_CPU=12 INTERFACE_ODB=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.odb"
says    = "grant ready and frame: hold buffer hold_planted"

[[fault]]
name    = "views_damaged"
needs   = ["build/views/func.sdc", "build/views/shift.sdc", "build/views/grade.sdc", "build/views/grant_scheduler.v", "build/views/grant_scheduler.spef"]
build   = "make -f tests/cases/faults.mk views-damaged PLANT=yes"
command = "make check-views BUILD=build THREADS=3 FIRST_CPU=12"
says    = "worst setup of burst feedback is"

[[fault]]
name    = "abstract_no_footprint"
needs   = ["build/views/grant_scheduler.lef", "build/views/grant_scheduler_overlap.lef"]
build   = "make -f tests/cases/faults.mk abstract-no-footprint PLANT=yes"
command = "make check-abstract BUILD=build THREADS=1 FIRST_CPU=12"
says    = "FAIL abstract: no OVERLAP footprint"

[[fault]]
name    = "macro_turned"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"]
build   = "make -f tests/cases/faults.mk macro-turned PLANT=yes"
command = "make check-floorplan BUILD=build CHECK_DEF=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
says    = "macros: u_tuning.u_tune_even.u_macro is turned R90"

[[fault]]
name    = "notch_open"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"]
build   = "make -f tests/cases/faults.mk notch-open PLANT=yes"
command = "make check-floorplan BUILD=build CHECK_DEF=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
says    = "keep-out: no M1 routing blockage in the DEF covers the notch"

[[fault]]
name    = "slvt_heavy"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"]
build   = "make -f tests/cases/faults.mk slvt-heavy PLANT=yes"
command = "make vt-share BUILD=build CHECK_DEF=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
says    = "vt_share: SLVT cells are"

[[fault]]
name    = "count_doubled"
needs   = ["build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"]
build   = "make -f tests/cases/faults.mk count-doubled PLANT=yes"
command = "make instance-count BUILD=build CHECK_DEF=build/flow/orfs/results/asap7/grant_scheduler/base/6_final.def"
says    = "instances without fill, tap and decap lie outside"
