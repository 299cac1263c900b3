# ==============================================================================
# Makefile : grant_scheduler build
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
DESIGN_TOP   ?= grant_scheduler
DESIGN_JSON  ?= design.json
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["inc"] or []))' 2>/dev/null)
THREADS      ?= 8
FIRST_CPU    ?= 0

BUILD        ?= build/flow
PIN          := taskset -c $(FIRST_CPU)-$(shell echo $$(($(FIRST_CPU) + $(THREADS) - 1)))
SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/$(DESIGN_TOP).v
GRADE_SDC    := build/flow/grade.sdc

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := L SL
MACROS       := fakeram_256x64 fakeram7_256x34 fakeram7_64x256

kit_libs = $(foreach vt,$(VT_TAGS),\
             $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
MACRO_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS   := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLOW_LIBS    := $(call kit_libs,SS) $(MACRO_LIBS)
FAST_LIBS    := $(call kit_libs,FF) $(MACRO_LIBS)
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
KIT_FILES    := $(sort $(SLOW_LIBS) $(FAST_LIBS) $(KIT_LEFS) $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl)

# DFFHQx4 has no scan twin, and the platform bars the smallest drive strengths.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

export DESIGN_TOP RTL_FILES RTL_INCLUDES
export SYNTH_LIBS    = $(SLOW_LIBS)
export SYNTH_THREADS = $(THREADS)
export SYNTH_SDC     = constraints/flow.sdc
export GRADE_SDC
export DONT_USE_CELLS = $(DONT_USE)

.PHONY: all grade synth cell-area floorplan place cts route final views pictures ci-flow equivalence early \
        check-floorplan timing clock-skew clock-layers trunk-spacing interface-slack clean-flow FORCE
all: final

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------
# Each stage waits on a stamp that holds the hash of its inputs and settings.
# The stamp is rewritten only when that hash changes, so a stage reruns when
# the content of its inputs changes, whatever their dates, and a new checkout
# rebuilds every result.
STAMPS := $(BUILD)/stamps
stamp   = scripts/stamp.sh $(STAMPS)/$(1) $(2) -- $(3)

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
grade: $(GRADE_SDC)

build/flow/stamps/grade: FORCE
	@$(call stamp,grade,constraints/grade.tcl $(SLOW_LIBS) $(FAST_LIBS))

$(GRADE_SDC): build/flow/stamps/grade
	@mkdir -p $(@D)
	tclsh constraints/grade.tcl $@ $(SLOW_LIBS) $(FAST_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(NETLIST)

SYNTH_INPUTS := $(RTL_FILES) $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*)) \
                constraints/func.sdc constraints/flow.sdc $(GRADE_SDC) \
                tools/synth/synth.tcl tools/tools.mk $(SLOW_LIBS)

$(STAMPS)/synth: $(GRADE_SDC) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@$(call stamp,synth,$(SYNTH_INPUTS),"top $(DESIGN_TOP)" "dont_use $(DONT_USE)" \
	    "parameters $(SYNTH_PARAMETERS)" "tool $(SYNTH_VERSION)")

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	$(PIN) $(SYNTH_CMD) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

cell-area: $(NETLIST)
	tclsh scripts/cell_area.tcl $(NETLIST) $(SLOW_LIBS) | tee $(SYNTH_DIR)/cell_area.rpt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
CI_SDC    ?= constraints/flow.sdc
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/base
LOGS      := $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/base
REPORTS   := $(ORFS_WORK)/reports/asap7/$(DESIGN_TOP)/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) \
         NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOL_ARGS)

LAYOUT_TOOL := "router $(PNR_VERSION)" "flow $(FLOW_HOME)"
ROUTE_GATE_SLACK    := $(shell sed -n 's/^export ROUTE_GATE_SLACK *= *//p' flow/route.mk)
ROUTE_GATE_OVERFLOW := $(shell sed -n 's/^export ROUTE_GATE_OVERFLOW *= *//p' flow/route.mk)

# A stage's DEF sits beside its database.
define write_def
	ODB=$(1) DEF=$(2) $(PNR_BATCH) tools/pnr/write_def.tcl > $(2).log
endef

# Floorplan: outline, pins, macros, taps, power grid and scan swap
floorplan: $(RESULTS)/2_floorplan.def

FLOORPLAN_INPUTS := $(GRADE_SDC) constraints/flow.sdc constraints/func.sdc flow/config.mk \
                    $(addprefix flow/,outline.tcl geometry.tcl pins.tcl post_floorplan.tcl keepout.tcl \
                                     scan_swap.tcl engine_regions.tcl macros.tcl rows.tcl pdn.tcl) \
                    tools/tools.mk $(KIT_FILES)

$(STAMPS)/floorplan: $(GRADE_SDC) FORCE
	@$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_TOOL))

$(RESULTS)/2_floorplan.def: $(NETLIST) $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(PIN) $(ORFS) do-1_synth
	$(PIN) $(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

# Placement: global placement, scan stitch, repair and detailed placement
place: $(RESULTS)/3_place.def

$(STAMPS)/place: FORCE
	@$(call stamp,place,flow/place.mk flow/post_global_place.tcl flow/scan_stitch.tcl,$(LAYOUT_TOOL))

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def $(STAMPS)/place
	$(PIN) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_3_place_gp.def)
	$(PIN) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(RESULTS)/3_place.odb,$@)

# Clock tree, then timing repair against the propagated clocks
cts: $(RESULTS)/4_cts.def

$(STAMPS)/cts: FORCE
	@$(call stamp,cts,flow/cts.mk flow/clock_nets.tcl flow/post_cts.tcl flow/repair.tcl flow/scan_reorder.tcl flow/macro_clock.tcl constraints/flow.sdc,$(LAYOUT_TOOL))

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def $(STAMPS)/cts
	$(PIN) $(ORFS) do-cts
	$(call write_def,$(RESULTS)/4_cts.odb,$@)

# Global route, a gate on overflow and slack, then detailed route
route: $(RESULTS)/5_route.def

$(STAMPS)/route: FORCE
	@$(call stamp,route,flow/route.mk flow/pre_route.tcl flow/repair.tcl flow/cts.mk flow/clock_nets.tcl flow/layer_rc.tcl scripts/route_gate.tcl,$(LAYOUT_TOOL))

# The global router writes its congestion report only where it finds
# overflow, so the reports of an earlier run are removed first.
$(RESULTS)/5_1_grt.def: $(RESULTS)/4_cts.def $(STAMPS)/route
	rm -f $(REPORTS)/congestion*.rpt
	$(PIN) $(ORFS) do-5_1_grt
	$(call write_def,$(RESULTS)/5_1_grt.odb,$@)

$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.def
	ODB=$(RESULTS)/5_1_grt.odb CONGESTION=$(REPORTS)/congestion.rpt GRT_LOG=$(LOGS)/5_1_grt.log \
	SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/func.sdc \
	ROUTE_GATE_SLACK=$(ROUTE_GATE_SLACK) ROUTE_GATE_OVERFLOW=$(ROUTE_GATE_OVERFLOW) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/route_gate.tcl 2>&1 | tee $(RESULTS)/route_gate.log
	$(PIN) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(RESULTS)/5_route.odb,$@)

# Metal fill, final report and GDS
final: $(RESULTS)/6_final.gds

# The flow's final report takes every routing obstruction out of its DEF. The
# GDS is merged from that DEF, and the DEF is then written again from the
# final database, so that it keeps the notch's obstructions on M1 to M9.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.def
	$(PIN) $(ORFS) do-finish
	$(PIN) $(ORFS) do-gds
	$(call write_def,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def)

clean-flow:
	rm -rf $(ORFS_WORK) $(SYNTH_DIR) $(STAMPS) $(GRADE_SDC) build/flow/stamps/grade

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# GDS, abstract LEF, a timing model for each corner, the routed netlist, its
# SPEF and the constraints of both modes, in build/views. The models are
# written from the functional SDC without its driving cell, one corner in each
# session. The constraint views carry the register clock pins that the helper
# picks for the port budgets, found at SS aged and at FF in sessions of their
# own, because the pin differs between corners.
VIEWS := build/views

# $(call write_views,RESULTS,VIEWS): the views of the layout in RESULTS
define write_views
	@mkdir -p $(2)
	grep -v '^set_driving_cell' constraints/func.sdc > $(2)/func_views.sdc
	ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef SDC=$(2)/func_views.sdc CORNER=slow \
	LIBS="$(SLOW_LIBS)" LEF=$(2)/$(DESIGN_TOP).lef OUT=$(2) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/write_views.tcl > $(2)/slow.log 2>&1
	ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef SDC=$(2)/func_views.sdc CORNER=fast \
	LIBS="$(FAST_LIBS)" LEF= OUT=$(2) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/write_views.tcl > $(2)/fast.log 2>&1
	cp $(1)/6_final.gds $(2)/$(DESIGN_TOP).gds
	cp $(1)/6_final.v $(2)/$(DESIGN_TOP).v
	cp $(1)/6_final.spef $(2)/$(DESIGN_TOP).spef
	cp $(GRADE_SDC) $(2)/
	for mode in func shift; do \
	    NETLIST=$(1)/6_final.v SPEF=$(1)/6_final.spef SDC=constraints/$$mode.sdc \
	    LIBS="$(SLOW_LIBS)" OUT=$(2)/$$mode.slow.pins \
	    $(PIN) env -u SIGNOFF_ROLE sta -no_init -exit scripts/clock_pins.tcl > $(2)/$$mode.slow.pins.log 2>&1 \
	    || { tail -n 5 $(2)/$$mode.slow.pins.log; exit 1; }; \
	    NETLIST=$(1)/6_final.v SPEF=$(1)/6_final.spef SDC=constraints/$$mode.sdc \
	    LIBS="$(FAST_LIBS)" OUT=$(2)/$$mode.fast.pins SIGNOFF_ROLE=fast \
	    $(PIN) sta -no_init -exit scripts/clock_pins.tcl > $(2)/$$mode.fast.pins.log 2>&1 \
	    || { tail -n 5 $(2)/$$mode.fast.pins.log; exit 1; }; \
	    python3 scripts/view_sdc.py constraints/$$mode.sdc $(2)/$$mode.slow.pins $(2)/$$mode.fast.pins \
	      $(2)/$$mode.sdc; \
	done
	python3 scripts/finish_views.py $(1)/6_final.def $(2)
	@ls $(2)
endef

views: $(RESULTS)/6_final.gds
	$(call write_views,$(RESULTS),$(VIEWS))

# ------------------------------------------------------------------------------
# Constraint views against the project's constraints
# ------------------------------------------------------------------------------
# Each view of CHECK_VIEWS in a plain timing session, at SS aged and at FF,
# beside the project's constraints of its mode. Nothing is rebuilt.
.PHONY: check-views

CHECK_VIEWS      ?= $(VIEWS)
CHECK_VIEWS_WORK ?= $(BUILD)/check_views
VIEWS_NETLIST ?= $(VIEWS)/$(DESIGN_TOP).v
VIEWS_SPEF    ?= $(VIEWS)/$(DESIGN_TOP).spef

check-views:
	@mkdir -p $(CHECK_VIEWS_WORK)
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	$(PIN) python3 scripts/check_views.py --views $(CHECK_VIEWS) --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEF) \
	  --work $(CHECK_VIEWS_WORK) --jobs $(THREADS) 2>&1 | tee $(CHECK_VIEWS_WORK)/check_views.log

# ------------------------------------------------------------------------------
# Abstract footprint in a chip placement
# ------------------------------------------------------------------------------
# The abstract FIXED at (10.8, 10.8) um on the kit's rows, with the overlap
# layer joined to the kit's technology LEF. check_placement must accept an
# inverter in the notch and refuse one on each arm of the L as an overlap.
.PHONY: check-abstract

CHECK_ABSTRACT         ?= $(VIEWS)/$(DESIGN_TOP).lef
CHECK_ABSTRACT_OVERLAP ?= $(dir $(CHECK_ABSTRACT))$(DESIGN_TOP)_overlap.lef
CHECK_ABSTRACT_WORK    ?= $(BUILD)/check_abstract

check-abstract:
	@mkdir -p $(CHECK_ABSTRACT_WORK)
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef CELL_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ABSTRACT=$(CHECK_ABSTRACT) OVERLAP_LEF=$(CHECK_ABSTRACT_OVERLAP) WORK=$(CHECK_ABSTRACT_WORK) \
	$(PIN) openroad -no_init -exit scripts/abstract_notch.tcl 2>&1 | tee $(CHECK_ABSTRACT_WORK)/abstract_notch.log

# ------------------------------------------------------------------------------
# Pictures for the run records: the routed layout, and the congestion map of
# global routing at the flow's layers and adjustments (flow/pre_route.tcl).
PICTURES ?= build/pictures

pictures: $(RESULTS)/6_final.def
	@mkdir -p $(PICTURES)
	DEF=$(RESULTS)/6_final.def LEFS="$(KIT_LEFS)" IMAGE=$(PICTURES)/route.png QT_QPA_PLATFORM=offscreen \
	$(PIN) openroad -no_init -exit scripts/layout_image.tcl > $(PICTURES)/route.log 2>&1
	DEF=$(RESULTS)/5_1_grt.def LEFS="$(KIT_LEFS)" IMAGE=$(PICTURES)/congestion.png QT_QPA_PLATFORM=offscreen \
	LAYERS=M2-M7 ADJUSTMENTS="M2 0.25 M3-M7 0.10" \
	$(PIN) openroad -no_init -exit scripts/congestion_map.tcl > $(PICTURES)/congestion.log 2>&1
	@ls $(PICTURES)

# ------------------------------------------------------------------------------
# Timing of the placed layout
# ------------------------------------------------------------------------------
TIMING_ODB        ?= $(RESULTS)/3_place.odb
TIMING_PARASITICS ?= placement
TIMING_PROPAGATED ?= 0

# Setup and hold at SS with aging, then hold at FF without it, each corner in
# a session of its own.
timing: $(if $(filter $(RESULTS)/%,$(TIMING_ODB)),$(RESULTS)/3_place.def)
	ODB=$(TIMING_ODB) SDC=constraints/func.sdc CORNER=slow LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	PARASITICS=$(TIMING_PARASITICS) PROPAGATED=$(TIMING_PROPAGATED) REPORT=$(TIMING_ODB:.odb=.slow.rpt) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/placed_timing.tcl > $(TIMING_ODB:.odb=.slow.log) 2>&1
	ODB=$(TIMING_ODB) SDC=constraints/func.sdc CORNER=fast LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	PARASITICS=$(TIMING_PARASITICS) PROPAGATED=$(TIMING_PROPAGATED) REPORT=$(TIMING_ODB:.odb=.fast.rpt) SIGNOFF_ROLE=fast \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/placed_timing.tcl > $(TIMING_ODB:.odb=.fast.log) 2>&1
	cat $(TIMING_ODB:.odb=.slow.rpt) $(TIMING_ODB:.odb=.fast.rpt)

# ------------------------------------------------------------------------------
# Clock tree checks
# ------------------------------------------------------------------------------
SKEW_ODB        ?= $(RESULTS)/4_cts.odb
SKEW_PARASITICS ?= placement
SKEW_SPEF       ?= $(SKEW_ODB:.odb=.spef)
LAYERS_ODB      ?= $(RESULTS)/5_route.odb

# Skew, port-register arrival and clock transition at SS, then at FF. A routed
# layout is judged on its extraction (SKEW_PARASITICS=spef), a tree on wires
# estimated from placement.
clock-skew: $(if $(filter $(RESULTS)/%,$(SKEW_ODB)),$(RESULTS)/4_cts.def)
	ODB=$(SKEW_ODB) SDC=constraints/func.sdc CORNER=slow LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_DIR=flow PARASITICS=$(SKEW_PARASITICS) SPEF=$(SKEW_SPEF) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/clock_skew.tcl 2>&1 | tee $(SKEW_ODB:.odb=.skew_slow.log)
	ODB=$(SKEW_ODB) SDC=constraints/func.sdc CORNER=fast LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_DIR=flow PARASITICS=$(SKEW_PARASITICS) SPEF=$(SKEW_SPEF) SIGNOFF_ROLE=fast \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/clock_skew.tcl 2>&1 | tee $(SKEW_ODB:.odb=.skew_fast.log)

# Every clock net above the leaf-driving cells on M6 and M7.
clock-layers: $(if $(filter $(RESULTS)/%,$(LAYERS_ODB)),$(RESULTS)/5_route.def)
	ODB=$(LAYERS_ODB) FLOW_DIR=flow \
	$(PIN) $(PNR_BATCH) scripts/clock_layers.tcl 2>&1 | tee $(LAYERS_ODB:.odb=.clock_layers.log)

# Every trunk wire, via pad and patch on M6 and M7 against the nearest shape of
# another net there, at twice the layer's spacing.
TRUNK_DEF ?= $(RESULTS)/6_final.def

trunk-spacing: $(if $(filter $(RESULTS)/%,$(TRUNK_DEF)),$(TRUNK_DEF))
	DEF=$(TRUNK_DEF) LEFS="$(KIT_LEFS)" FLOW_DIR=flow \
	$(PIN) openroad -python -no_init -exit scripts/trunk_spacing.py 2>&1 | tee $(TRUNK_DEF:.def=.trunk_spacing.log)

# Worst setup slack of each input interface at SS aged, and every hold buffer
# on an input's shared nets, which may not leave a path through it with less
# than the port margin.
INTERFACE_ODB    ?= $(RESULTS)/6_final.odb
INTERFACE_SPEF   ?= $(INTERFACE_ODB:.odb=.spef)
INTERFACE_MARGIN := 20

interface-slack: $(if $(filter $(RESULTS)/%,$(INTERFACE_ODB)),$(RESULTS)/6_final.gds)
	ODB=$(INTERFACE_ODB) SPEF=$(INTERFACE_SPEF) SDC=constraints/func.sdc LIBS="$(SLOW_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) MARGIN=$(INTERFACE_MARGIN) REPORT=$(INTERFACE_ODB:.odb=.interface.rpt) \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/interface_slack.tcl 2>&1 | tee $(INTERFACE_ODB:.odb=.interface.log)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_ODB ?= $(RESULTS)/3_place.odb

ci-flow: $(if $(filter $(RESULTS)/%,$(CI_ODB)),$(RESULTS)/3_place.def)
	ODB=$(CI_ODB) SDC=$(CI_SDC) REPORT=$(RESULTS)/ci_timing.rpt \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) flow/ci_checks.tcl 2>&1 | tee $(RESULTS)/ci_checks.log

# ------------------------------------------------------------------------------
# Early sign-off on the placed layout
# ------------------------------------------------------------------------------
SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml
EARLY_OUT      ?= $(BUILD)/early

early: $(RESULTS)/3_place.def $(GRADE_SDC)
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(EARLY_OUT)

# ------------------------------------------------------------------------------
# Floorplan and scan targets on the placed layout
# ------------------------------------------------------------------------------
CHECK_DEF      ?= $(RESULTS)/3_place.def
CHECK_SETTINGS ?= flow/config.mk

check-floorplan: $(if $(filter $(RESULTS)/%,$(CHECK_DEF)),$(CHECK_DEF))
	DEF=$(CHECK_DEF) SETTINGS=$(CHECK_SETTINGS) LEFS="$(KIT_LEFS)" \
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DEF:.def=.check_floorplan.log)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
equivalence: $(RESULTS)/3_place.def
	PNR_BATCH="$(PNR_BATCH)" $(PIN) $(EQUIVALENCE_CMD) $(BUILD)/equivalence $(RESULTS)/3_place.odb $(SYNTH_DIR)/stages

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------
.PHONY: ci scan-flush vt-share instance-count

# Every check of a landing; the README names this as the test command.
ci:
	scripts/ci.sh

SCAN_ODB  ?= $(RESULTS)/3_place.odb
SCAN_WORK ?= $(BUILD)/scan_flush

scan-flush: $(if $(filter $(RESULTS)/%,$(SCAN_ODB)),$(SCAN_ODB:.odb=.def))
	python3 scripts/scan_flush.py $(SCAN_ODB) --work $(SCAN_WORK)

vt-share: $(if $(filter $(RESULTS)/%,$(CHECK_DEF)),$(CHECK_DEF))
	DEF=$(CHECK_DEF) LEFS="$(KIT_LEFS)" openroad -no_init -exit scripts/vt_share.tcl

instance-count: $(if $(filter $(RESULTS)/%,$(CHECK_DEF)),$(CHECK_DEF))
	DEF=$(CHECK_DEF) LEFS="$(KIT_LEFS)" openroad -no_init -exit scripts/instance_count.tcl

# ------------------------------------------------------------------------------
# Grade analysis of a routed layout
# ------------------------------------------------------------------------------
# Grade values against the kit, setup at SS aged and fresh, hold at SS and FF
# fresh, clock trunk layers, static drop per rail and SRAM path slack by macro
# derate, in build/grade_analysis/grade_analysis.rpt. Nothing is rebuilt: the
# layout and a sign-off run on it (GRADE_SIGNOFF, for its power table) must
# exist.
.PHONY: grade-analysis drop-maps

GRADE_ODB     ?= $(RESULTS)/6_final.odb
GRADE_SPEF    ?= $(GRADE_ODB:.odb=.spef)
GRADE_SIGNOFF ?= $(SIGNOFF_OUT)
GRADE_OUT     ?= build/grade_analysis
SRAM_DERATES  := 0 10 20
TYPICAL_LIBS  := $(call kit_libs,TT) $(MACRO_LIBS)

# Static drop budget of each rail: 2.5% of the 0.63 V rail (Design
# Specification, section 8.5), which is 2.25% of the 0.70 V rail of the drop
# sessions and tighter than the locked bar there.
DROP_BUDGET_MV := 15.75

# One corner in each session. The grade file leaves aging out under the fast
# role, which the fresh session at SS takes too.
define grade_session
	$(5) STEP=timing ODB=$(GRADE_ODB) SPEF=$(GRADE_SPEF) SDC=constraints/$(1).sdc MODE=$(1) CORNER=$(2) \
	LIBS="$(3)" GRADE_SDC=$(GRADE_SDC) SRAM_DERATES="$(SRAM_DERATES)" OUT=$(GRADE_OUT)/$(1)_$(4).txt \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/grade_analysis.tcl > $(GRADE_OUT)/$(1)_$(4).log 2>&1 \
	|| { tail -n 5 $(GRADE_OUT)/$(1)_$(4).log; exit 1; }
endef

grade-analysis:
	@mkdir -p $(GRADE_OUT)
	rm -f $(GRADE_OUT)/*.txt $(GRADE_OUT)/*.csv $(GRADE_OUT)/*.status $(GRADE_OUT)/grade_analysis.rpt
	tclsh constraints/grade.tcl $(GRADE_OUT)/grade.sdc $(SLOW_LIBS) $(FAST_LIBS)
	$(call grade_session,func,slow,$(SLOW_LIBS),ss_aged,)
	$(call grade_session,func,slow,$(SLOW_LIBS),ss_fresh,SIGNOFF_ROLE=fast)
	$(call grade_session,func,fast,$(FAST_LIBS),ff_fresh,SIGNOFF_ROLE=fast)
	$(call grade_session,shift,slow,$(SLOW_LIBS),ss_aged,)
	$(call grade_session,shift,slow,$(SLOW_LIBS),ss_fresh,SIGNOFF_ROLE=fast)
	$(call grade_session,shift,fast,$(FAST_LIBS),ff_fresh,SIGNOFF_ROLE=fast)
	STEP=ir ODB=$(GRADE_ODB) CORNER=typical LIBS="$(TYPICAL_LIBS)" POWER=$(GRADE_SIGNOFF)/power/instances.tsv \
	LIMITS=signoff/$(DESIGN_TOP).limits.toml PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow OUT=$(GRADE_OUT)/ir.txt \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) scripts/grade_analysis.tcl > $(GRADE_OUT)/ir.log 2>&1 \
	|| { tail -n 5 $(GRADE_OUT)/ir.log; exit 1; }
	status=0; ODB=$(GRADE_ODB) FLOW_DIR=flow $(PIN) $(PNR_BATCH) scripts/clock_layers.tcl \
	> $(GRADE_OUT)/clock_layers.log 2>&1 || status=$$?; echo $$status > $(GRADE_OUT)/clock_layers.status
	python3 scripts/grade_report.py --dir $(GRADE_OUT) --odb $(GRADE_ODB) --spef $(GRADE_SPEF) \
	  --def $(GRADE_ODB:.odb=.def) --grade-sdc $(GRADE_SDC) --generated-sdc $(GRADE_OUT)/grade.sdc \
	  --limits signoff/$(DESIGN_TOP).limits.toml --drop-budget-mv $(DROP_BUDGET_MV) \
	  --power $(GRADE_SIGNOFF)/power/instances.tsv \
	  --power-report $(GRADE_SIGNOFF)/report.json --modes func shift \
	  --sram-derates $(SRAM_DERATES) --kit-libs $(SLOW_LIBS) $(FAST_LIBS)

# Drop maps of the upper arm from the grade analysis's drop sessions, with
# every SRAM at its workload power plus the limits' figure, red at the
# budget of 15.75 mV (2.25% of the 0.70 V rail).
DROP_MAPS ?= $(GRADE_OUT)/maps

drop-maps:
	@mkdir -p $(DROP_MAPS)
	for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(GRADE_OUT)/ir_added_$$net.csv --def $(GRADE_ODB:.odb=.def) --lef $(MACRO_LEFS) \
	      --rail $$net --supply 0.70 --window 0 111.78 193.86 186.30 --limit $(DROP_BUDGET_MV) --out $(DROP_MAPS)/upper_arm_$$net.png \
	    || exit 1; \
	done

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Rebuilds every stage to GDS and the hand-off views, then runs the whole
# sign-off command on ten cores and the project's own checks beside it on the
# final layout. The target fails when any check fails.
SIGNOFF_OUT  ?= $(BUILD)/signoff
SIGNOFF_ARGS ?=
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
FINAL_ODB   := $(RESULTS)/6_final.odb
FINAL_DEF   := $(RESULTS)/6_final.def
SIGNOFF_CPUS    := 0-9
SIGNOFF_THREADS := 10
CHECK_CORES     := THREADS=5 FIRST_CPU=10

# $(call layout_checks,ODB,DEF,WORK): the project's checks on a final layout
define layout_checks
	$(MAKE) --no-print-directory $(CHECK_CORES) scan-flush SCAN_ODB=$(1) SCAN_WORK=$(3)/scan_flush || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) clock-skew SKEW_ODB=$(1) SKEW_PARASITICS=spef || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) clock-layers LAYERS_ODB=$(1) || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) trunk-spacing TRUNK_DEF=$(2) || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) interface-slack INTERFACE_ODB=$(1) || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) check-floorplan CHECK_DEF=$(2) || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) vt-share CHECK_DEF=$(2) || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) instance-count CHECK_DEF=$(2) || status=1;
endef

.PHONY: signoff

# The sign-off run goes as a plain command beside the project's checks, which
# run through make one at a time on the other cores, because stages decide on
# their stamps and two makes at once would race on those.
signoff: $(RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory $(CHECK_CORES) views || status=1; \
	taskset -c $(SIGNOFF_CPUS) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) \
	  -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & run=$$!; \
	tools/sim/xcheck.sh || status=1; \
	$(call layout_checks,$(FINAL_ODB),$(FINAL_DEF),$(BUILD)) \
	$(MAKE) --no-print-directory $(CHECK_CORES) check-views || status=1; \
	$(MAKE) --no-print-directory $(CHECK_CORES) check-abstract || status=1; \
	wait $$run || status=1; \
	tail -n 1 $(BUILD)/signoff.log; \
	[ $$status = 0 ] && echo "make signoff: passed every check" || echo "make signoff: failed a check"; \
	[ $$status = 0 ]
