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

BUILD        := build/flow
PIN          := taskset -c 0-$(shell echo $$(($(THREADS) - 1)))
SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/$(DESIGN_TOP).v
GRADE_SDC    := $(BUILD)/grade.sdc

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

# DFFHQx4 has no scan twin, and the platform bars the smallest drive strengths.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

export DESIGN_TOP RTL_FILES RTL_INCLUDES
export SYNTH_LIBS    = $(SLOW_LIBS)
export SYNTH_THREADS = $(THREADS)
export SYNTH_SDC     = constraints/flow.sdc
export GRADE_SDC
export DONT_USE_CELLS = $(DONT_USE)

.PHONY: all grade synth floorplan place ci-flow equivalence early check-floorplan clean-flow
all: place

# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------
grade: $(GRADE_SDC)

$(GRADE_SDC): constraints/grade.tcl
	@mkdir -p $(@D)
	tclsh constraints/grade.tcl $@ $(SLOW_LIBS) $(FAST_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) constraints/func.sdc constraints/flow.sdc $(GRADE_SDC) tools/synth/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) lists no files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	$(PIN) $(SYNTH_CMD) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
CI_SDC    ?= constraints/flow.sdc
ORFS_WORK := $(BUILD)/orfs
RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/base
LOGS      := $(ORFS_WORK)/logs/asap7/$(DESIGN_TOP)/base
FLOW_TCL  := $(addprefix flow/,outline.tcl geometry.tcl pins.tcl post_floorplan.tcl keepout.tcl scan_swap.tcl macros.tcl pdn.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
         NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOL_ARGS)

# A stage's DEF sits beside its database.
define write_def
	ODB=$(1) DEF=$(2) $(PNR_BATCH) tools/pnr/write_def.tcl > $(2).log
endef

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/1_synth.odb: $(NETLIST) $(GRADE_SDC) constraints/flow.sdc constraints/func.sdc flow/config.mk
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(PIN) $(ORFS) do-1_synth

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_synth.odb $(FLOW_TCL)
	$(PIN) $(ORFS) do-floorplan
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def flow/scan_stitch.tcl
	$(PIN) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_def,$(RESULTS)/3_3_place_gp.odb,$(RESULTS)/3_3_place_gp.def)
	$(PIN) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call write_def,$(RESULTS)/3_place.odb,$@)

clean-flow:
	rm -rf $(ORFS_WORK) $(SYNTH_DIR) $(GRADE_SDC)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci-flow: $(RESULTS)/3_place.def
	ODB=$(RESULTS)/3_place.odb SDC=$(CI_SDC) REPORT=$(RESULTS)/ci_timing.rpt \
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
KIT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
CHECK_DEF      ?= $(RESULTS)/3_place.def
CHECK_SETTINGS ?= flow/config.mk

check-floorplan: $(if $(filter $(RESULTS)/%,$(CHECK_DEF)),$(CHECK_DEF))
	DEF=$(CHECK_DEF) SETTINGS=$(CHECK_SETTINGS) LEFS="$(KIT_LEFS)" \
	openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
equivalence: $(RESULTS)/3_place.def
	PNR_BATCH="$(PNR_BATCH)" $(PIN) $(EQUIVALENCE_CMD) $(BUILD)/equivalence $(RESULTS)/3_place.odb $(SYNTH_DIR)/stages
