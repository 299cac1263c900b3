# ==============================================================================
# metal.mk : metal-only change of release 1.3 on the release 1.2 layout
# ==============================================================================

# The patch of release 1.3 changes a copy of release 1.2's patched sources.
# Release 1.2's layout is rebuilt and checked against its recorded checksums,
# and the gate-level change is a scripted edit of its final database.
METAL          := build/metal
METAL_SRC      := $(METAL)/src
METAL_DB       := $(METAL)/db
METAL_STAMPS   := $(METAL)/stamps
METAL_RESULTS  := $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/metal
METAL_PATCHES  := metal/channel_en_register.patch
METAL_NETLIST  := $(METAL)/synth/$(DESIGN_TOP).v
RELEASE_12_ODB := $(ECO_RESULTS)/6_final.odb
RELEASE_12_DEF := $(ECO_RESULTS)/6_final.def
RELEASE_12_GDS := $(ECO_RESULTS)/6_final.gds

.PHONY: metal metal-src metal-synth metal-base-check

# The layout, and the netlist of the patched sources that sign-off compares
# it with
metal: $(METAL_RESULTS)/6_final.gds $(METAL_NETLIST) metal-base-check

# ------------------------------------------------------------------------------
# Release 1.2 layout
# ------------------------------------------------------------------------------
metal-base-check: $(RELEASE_12_GDS)
	python3 scripts/eco_base.py --def $(RELEASE_12_DEF) --gds $(RELEASE_12_GDS) --expected metal/release_1_2.sha256

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------
$(METAL_STAMPS)/src: FORCE
	@scripts/stamp.sh $@ $(ECO_SOURCE_FILES) $(METAL_PATCHES)

metal-src: $(METAL)/design.json

$(METAL)/design.json: $(METAL_STAMPS)/src $(ECO)/design.json
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(ECO_SRC)/,rtl tb model macros design.json) $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(METAL_SRC)/design.json $(METAL_SRC) $@

metal-synth: $(METAL_NETLIST)

metal_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(METAL)/design.json"))["$(1)"]))')

$(METAL_NETLIST): $(METAL)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(METAL) DESIGN_JSON=$(METAL)/design.json RTL_FILES="$(call metal_files,files)"

# ------------------------------------------------------------------------------
# Stages on the database
# ------------------------------------------------------------------------------
# 1 the hand-written gate change on spare cells
$(METAL_DB)/1_patch.odb: $(RELEASE_12_ODB) metal/patch.tcl
	@mkdir -p $(METAL_DB)
	IN_ODB=$(RELEASE_12_ODB) REPORT=$(METAL_DB)/1_patch.rpt TOUCHED=$(METAL_DB)/1_patch.touched OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) metal/patch.tcl > $(METAL_DB)/1_patch.log 2>&1 || { tail -n 5 $(METAL_DB)/1_patch.log; exit 1; }
	@tail -n 1 $(METAL_DB)/1_patch.log

# 2 the changed nets routed again, every other wire held
$(METAL_DB)/2_route.odb: $(METAL_DB)/1_patch.odb metal/route.tcl flow/clock_nets.tcl
	IN_ODB=$< TOUCHED=$(METAL_DB)/1_patch.touched FLOW_DIR=flow \
	CONGESTION=$(METAL_DB)/2_route_congestion.rpt DRC_REPORT=$(METAL_DB)/2_route_drc.rpt OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) metal/route.tcl > $(METAL_DB)/2_route.log 2>&1 \
	|| { tail -n 5 $(METAL_DB)/2_route.log; exit 1; }
	@grep -h "nets routed again" $(METAL_DB)/2_route.log

# 3 the flow's final report and GDS merge, as a flow variant of its own
$(METAL_RESULTS)/6_final.gds: $(METAL_DB)/2_route.odb $(RELEASE_12_GDS)
	@mkdir -p $(METAL_RESULTS)
	cp $< $(METAL_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
	$(PIN) $(ORFS) FLOW_VARIANT=metal do-6_final.sdc do-6_report
	$(PIN) $(ORFS) FLOW_VARIANT=metal do-gds
	$(call write_def,$(METAL_RESULTS)/6_final.odb,$(METAL_RESULTS)/6_final.def)

# ------------------------------------------------------------------------------
# Hand-off views and pictures of release 1.3
# ------------------------------------------------------------------------------
METAL_VIEWS := $(METAL)/views

.PHONY: metal-views metal-picture

metal-views: $(METAL_RESULTS)/6_final.gds
	$(call write_views,$(METAL_RESULTS),$(METAL_VIEWS))

# The whole block, and the window of group 16 with the changed nets
metal-picture: $(METAL_RESULTS)/6_final.gds
	@mkdir -p $(PICTURES)
	DEF=$(METAL_RESULTS)/6_final.def LEFS="$(KIT_LEFS)" TOUCHED=$(METAL_DB)/1_patch.touched IMAGE=$(PICTURES)/metal.png \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit scripts/metal_image.tcl > $(PICTURES)/metal.log 2>&1
	DEF=$(METAL_RESULTS)/6_final.def LEFS="$(KIT_LEFS)" TOUCHED=$(METAL_DB)/1_patch.touched IMAGE=$(PICTURES)/metal_window.png \
	WINDOW="30 100 100 145" QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -exit scripts/metal_image.tcl \
	> $(PICTURES)/metal_window.log 2>&1
	@ls $(PICTURES)/metal*.png

# ------------------------------------------------------------------------------
# Mask-change report
# ------------------------------------------------------------------------------
# Every layer of the release 1.3 GDS XORed against release 1.2's. The masks
# of the fix's layers may differ, and any other layer that differs fails.
METAL_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5
PYTHON_EXE   ?= python3

.PHONY: mask-diff

# Nothing is rebuilt: the two layouts must exist (make metal).
MASK_NEW ?= $(METAL_RESULTS)/6_final.gds

mask-diff:
	@mkdir -p $(METAL)
	$(PIN) $(PYTHON_EXE) scripts/mask_diff.py --old $(RELEASE_12_GDS) --new $(MASK_NEW) \
	  --allow $(METAL_LAYERS) --report $(METAL)/mask_diff.rst --threads $(THREADS) 2>&1 | tee $(METAL)/mask_diff.log
