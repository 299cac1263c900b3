# ==============================================================================
# eco.mk : functional ECO on the release 1.1 routed database
# ==============================================================================

# The patches change a copy of the sources. The frozen layout is rebuilt
# from the unchanged sources, checked against its recorded checksums, and
# each ECO stage saves a database of its own.
ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_DB      := $(ECO)/db
ECO_STAMPS  := $(ECO)/stamps
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_TOP)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_NETLIST := $(ECO)/synth/$(DESIGN_TOP).v
BASE_ODB    := $(RESULTS)/6_final.odb
BASE_DEF    := $(RESULTS)/6_final.def

# New registers without a namesake in the layout take the clock, scan enable
# and scan chain of these registers: the CONTROL register's other bits.
ECO_SIBLINGS := u_core_regs.channel_enable u_core_regs.limit_field

# Spare cells: a group at every grid point (Design Specification, section 9.4)
SPARE_PITCH := 32
SPARE_GROUP := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
               AO22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L \
               BUFx2_ASAP7_75t_L SDFHx1_ASAP7_75t_L

# Repair margins. Hold takes the flow's. Setup repair of the new cells aims
# at 100 ps on wires estimated from placement, where the flow aims at 0: the
# ECO may give up at most 80 ps of release 1.1's setup slack (Design
# Specification, sections 9.3 and 9.5), and in run r14c the new cones lost
# 16.9 ps from that estimate to the extracted layout.
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/cts.mk)
ECO_SETUP_MARGIN         := 100
HOLD_REPAIR_SETUP_MARGIN := $(call flow_setting,HOLD_REPAIR_SETUP_MARGIN)
HOLD_SLACK_MARGIN        := $(call flow_setting,HOLD_SLACK_MARGIN)

FILL_LIST := $(foreach vt,$(VT_TAGS),$(foreach cell,FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
               $(cell)_ASAP7_75t_$(vt)))

.PHONY: eco eco-src eco-synth eco-base-check eco-frozen-check eco-views eco-picture

eco: $(ECO_RESULTS)/6_final.gds eco-base-check eco-frozen-check

# ------------------------------------------------------------------------------
# Base layout
# ------------------------------------------------------------------------------
eco-base-check: $(RESULTS)/6_final.gds
	python3 scripts/eco_base.py --def $(BASE_DEF) --gds $(RESULTS)/6_final.gds --expected eco/base.sha256

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------
ECO_SOURCE_FILES := $(shell find rtl tb model macros -type f | sort) design.json $(ECO_PATCHES) scripts/eco_design.py

$(ECO_STAMPS)/src: FORCE
	@scripts/stamp.sh $@ $(ECO_SOURCE_FILES)

eco-src: $(ECO)/design.json

$(ECO)/design.json: $(ECO_STAMPS)/src
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model macros design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-synth: $(ECO_NETLIST)

# The file list is passed on, because the base's list reaches sub-makes through the environment.
eco_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["$(1)"]))')

$(ECO_NETLIST): $(ECO)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(ECO) DESIGN_JSON=$(ECO)/design.json RTL_FILES="$(call eco_files,files)"

# ------------------------------------------------------------------------------
# Changed registers and their cones
# ------------------------------------------------------------------------------
# Both sources are elaborated without optimization, so that unchanged text
# gives the same cells on both sides.
define elaborate
	echo '(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule' \
	  > $(ECO)/$(2).stub.sv
	yosys -q -l $(ECO)/$(2).log -p "read_slang $(1) $(3)/*.sv $(ECO)/$(2).stub.sv --top $(DESIGN_TOP); \
	  hierarchy -top $(DESIGN_TOP); proc; flatten; opt_clean; write_json $(ECO)/$(2).json"
endef

$(ECO)/changed.txt: $(ECO)/design.json scripts/eco_changed.py
	$(call elaborate,$(RTL_FILES),rtl_base,macros)
	$(call elaborate,$(call eco_files,files),rtl_eco,$(ECO_SRC)/macros)
	python3 scripts/eco_changed.py --old $(ECO)/rtl_base.json --new $(ECO)/rtl_eco.json --top $(DESIGN_TOP) --out $@

$(ECO)/cones.tcl: $(ECO)/changed.txt $(ECO_NETLIST) $(NETLIST) $(BASE_DEF) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(BASE_DEF) \
	  --changed $(ECO)/changed.txt --liberty $(SLOW_LIBS) --out $@ --report $(ECO)/cones.rpt

# ------------------------------------------------------------------------------
# Stages on the database
# ------------------------------------------------------------------------------
# 1 cones in, dead gates out, new registers clocked and chained
$(ECO_DB)/1_import.odb: $(ECO)/cones.tcl $(BASE_ODB) eco/import.tcl
	@mkdir -p $(ECO_DB)
	BASE_ODB=$(BASE_ODB) CONES=$(ECO)/cones.tcl ECO_SIBLINGS="$(ECO_SIBLINGS)" \
	REPORT=$(ECO_DB)/1_import.rpt TOUCHED=$(ECO_DB)/1_import.touched OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) eco/import.tcl > $(ECO_DB)/1_import.log 2>&1 || { tail -n 5 $(ECO_DB)/1_import.log; exit 1; }
	@tail -n 1 $(ECO_DB)/1_import.log

# The frozen layout's exceptions follow from the import: the committed list
# must equal the one that this run writes.
ECO_FROZEN := signoff/$(DESIGN_TOP)_eco_frozen.toml
# Only * is a wildcard in these names
ECO_OWN_CELLS := spare_* u_core_regs.channel_enable* \
                 $(foreach bit,16 17 18 19,u_cfg_bridge.hold_wdata[$(bit)]* u_cfg_bridge.creq_wdata[$(bit)]*)

eco-frozen-check: $(ECO_DB)/1_import.odb
	python3 scripts/eco_removed.py $(ECO_DB)/1_import.rpt $(ECO)/frozen.toml $(foreach cell,$(ECO_OWN_CELLS),'$(cell)')
	@diff -q $(ECO)/frozen.toml $(ECO_FROZEN) > /dev/null || \
	  { echo "eco: $(ECO_FROZEN) differs from $(ECO)/frozen.toml of this run; copy it if the change is meant"; exit 1; }
	@echo "eco: $(ECO_FROZEN) is the one that this run writes"

# 2 new and spare cells placed, every cell of the layout locked
$(ECO_DB)/2_place.odb: $(ECO_DB)/1_import.odb eco/place.tcl eco/eco.mk
	IN_ODB=$< TOUCHED=$(ECO_DB)/1_import.touched SPARE_PITCH=$(SPARE_PITCH) SPARE_GROUP="$(SPARE_GROUP)" \
	REPORT=$(ECO_DB)/2_place.rpt SPARES=$(ECO_DB)/2_place.spares OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) eco/place.tcl > $(ECO_DB)/2_place.log 2>&1 \
	|| { tail -n 5 $(ECO_DB)/2_place.log; exit 1; }
	@grep -h "spare groups\|new cells" $(ECO_DB)/2_place.rpt

# 3 repair of the changed logic alone
$(ECO_DB)/3_repair.odb: $(ECO_DB)/2_place.odb eco/repair.tcl $(REPAIR_IN_PLACE) constraints/func.sdc flow/cts.mk eco/eco.mk
	IN_ODB=$< TOUCHED=$(ECO_DB)/1_import.touched OUT_TOUCHED=$(ECO_DB)/3_repair.touched \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow \
	SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_REPAIR_SETUP_MARGIN=$(HOLD_REPAIR_SETUP_MARGIN) \
	HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) REPAIR_IN_PLACE=$(REPAIR_IN_PLACE) REPORT=$(ECO_DB)/3_repair.rpt OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) eco/repair.tcl > $(ECO_DB)/3_repair.log 2>&1 \
	|| { tail -n 5 $(ECO_DB)/3_repair.log; exit 1; }
	@head -n 3 $(ECO_DB)/3_repair.rpt

# 4 incremental global and detailed routing of the changed nets, then fill
$(ECO_DB)/4_route.odb: $(ECO_DB)/3_repair.odb eco/route.tcl flow/clock_nets.tcl
	IN_ODB=$< TOUCHED=$(ECO_DB)/3_repair.touched FLOW_DIR=flow FILL_CELLS="$(FILL_LIST)" \
	CONGESTION=$(ECO_DB)/4_route_congestion.rpt DRC_REPORT=$(ECO_DB)/4_route_drc.rpt OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) eco/route.tcl > $(ECO_DB)/4_route.log 2>&1 \
	|| { tail -n 5 $(ECO_DB)/4_route.log; exit 1; }
	@grep -h "nets routed again" $(ECO_DB)/4_route.log

# 4b nets that the trunk spacing check finds beside a trunk, routed again
# below M6. The check must end in its summary line, pass or fail.
$(ECO_DB)/4_trunk.txt: $(ECO_DB)/4_route.odb scripts/trunk_spacing.py
	$(call write_def,$<,$(ECO_DB)/4_route.def)
	$(MAKE) --no-print-directory trunk-spacing TRUNK_DEF=$(ECO_DB)/4_route.def > /dev/null || true
	@grep -q '^trunk_spacing: \(every trunk shape\|[0-9]* trunk shapes\)' $(ECO_DB)/4_route.trunk_spacing.log \
	  || { echo "eco: the trunk spacing check did not finish"; exit 1; }
	sed -n 's/^FAIL .* to net \([^ ]*\) .*/\1/p' $(ECO_DB)/4_route.trunk_spacing.log | sort -u > $@
	@echo "eco: $$(wc -l < $@) nets beside a trunk"

$(ECO_DB)/4_trunk.odb: $(ECO_DB)/4_trunk.txt eco/trunk_fix.tcl
	IN_ODB=$(ECO_DB)/4_route.odb OFFENDERS=$< FLOW_DIR=flow DRC_REPORT=$(ECO_DB)/4_trunk_drc.rpt OUT_ODB=$@ \
	$(PIN) $(PNR_BATCH) -threads $(THREADS) eco/trunk_fix.tcl > $(ECO_DB)/4_trunk.log 2>&1 \
	|| { tail -n 5 $(ECO_DB)/4_trunk.log; exit 1; }
	@grep -h "^trunk_fix:" $(ECO_DB)/4_trunk.log

# 5 the flow's final report and GDS merge, as a flow variant of its own; the
# DEF is written again from the final database to keep the notch's blockages
$(ECO_RESULTS)/6_final.gds: $(ECO_DB)/4_trunk.odb $(RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS)
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(PIN) $(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(PIN) $(ORFS) FLOW_VARIANT=eco do-gds
	$(call write_def,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.def)

# ------------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ------------------------------------------------------------------------------
ECO_VIEWS := $(ECO)/views

eco-views: $(ECO_RESULTS)/6_final.gds
	$(call write_views,$(ECO_RESULTS),$(ECO_VIEWS))

# Picture of the ECO layout with the new cells and the spare cells highlighted
eco-picture: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(PICTURES)
	DEF=$(ECO_RESULTS)/6_final.def LEFS="$(KIT_LEFS)" IMAGE=$(PICTURES)/eco.png QT_QPA_PLATFORM=offscreen \
	$(PIN) openroad -no_init -exit scripts/eco_image.tcl > $(PICTURES)/eco.log 2>&1
	@ls $(PICTURES)/eco.png
