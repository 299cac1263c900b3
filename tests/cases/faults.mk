# ==============================================================================
# faults.mk : faults planted in a copy of the final layout
# ==============================================================================
# make -f tests/cases/faults.mk TARGET PLANT=yes, from the root of a
# throw-away copy of the project and its build, such as the one that the
# sign-off faults check makes for each fault.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# A target run in the project itself would overwrite its only final layout,
# so every one refuses to start without PLANT=yes.
ifneq ($(PLANT),yes)
$(error faults.mk damages files in place; run it in a copy of the project with PLANT=yes)
endif

include tools/tools.mk

FINAL     := build/flow/orfs/results/asap7/grant_scheduler/base
ECO_FINAL := build/flow/orfs/results/asap7/grant_scheduler/eco

.PHONY: reset-sync-no-clear scan-crossed-chains clock-late-register clock-trunk-off-layer \
        hold-on-port views-damaged abstract-no-footprint macro-turned notch-open slvt-heavy count-doubled \
        trunk-spacing-squeezed base-layout-changed release-12-layout-changed gds-cell-moved \
        gds-filler-removed

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------
reset-sync-no-clear:
	patch -p1 --forward -i tests/cases/xcheck_reset_sync_no_clear.patch

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
scan-crossed-chains:
	ODB=$(FINAL)/6_final.odb OUT=$(FINAL)/6_final.odb $(PNR_BATCH) tests/cases/scan_crossed_final.tcl

clock-late-register:
	ODB=$(FINAL)/6_final.odb OUT=$(FINAL)/6_final.odb $(PNR_BATCH) tests/cases/ci_clock_late_register.tcl

clock-trunk-off-layer:
	ODB=$(FINAL)/6_final.odb OUT=$(FINAL)/6_final.odb FLOW_DIR=flow $(PNR_BATCH) tests/cases/ci_clock_trunk_off_layer.tcl

hold-on-port:
	ODB=$(FINAL)/6_final.odb OUT=$(FINAL)/6_final.odb $(PNR_BATCH) tests/cases/hold_on_port.tcl

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
views-damaged:
	sed -i -f tests/cases/views_damaged.sed build/views/func.sdc
	grep -q -- '-max 400.0 \[get_ports {burst' build/views/func.sdc

abstract-no-footprint:
	sed -i -f tests/cases/abstract_no_footprint.sed build/views/grant_scheduler.lef
	! grep -q 'LAYER OVERLAP' build/views/grant_scheduler.lef

# ------------------------------------------------------------------------------
# Final DEF
# ------------------------------------------------------------------------------
macro-turned:
	sed -i -f tests/cases/floorplan_macro_turned.sed $(FINAL)/6_final.def

notch-open:
	awk -f tests/cases/floorplan_notch_open.awk $(FINAL)/6_final.def > $(FINAL)/6_final.def.new
	mv $(FINAL)/6_final.def.new $(FINAL)/6_final.def

slvt-heavy:
	awk -f tests/cases/vt_slvt_swap.awk $(FINAL)/6_final.def > $(FINAL)/6_final.def.new
	mv $(FINAL)/6_final.def.new $(FINAL)/6_final.def

count-doubled:
	awk -f tests/cases/count_doubled.awk $(FINAL)/6_final.def > $(FINAL)/6_final.def.new
	mv $(FINAL)/6_final.def.new $(FINAL)/6_final.def

# FAULT_DEF names another layout's DEF, such as the ECO's
FAULT_DEF ?= $(FINAL)/6_final.def

trunk-spacing-squeezed:
	awk -f tests/cases/trunk_spacing_squeezed.awk $(FAULT_DEF) > $(FAULT_DEF).new
	mv $(FAULT_DEF).new $(FAULT_DEF)

# ------------------------------------------------------------------------------
# Base layout of the ECO
# ------------------------------------------------------------------------------
# One component moved by one site in the rebuilt base DEF
base-layout-changed:
	awk -f tests/cases/base_layout_moved.awk $(FINAL)/6_final.def > $(FINAL)/6_final.def.new
	mv $(FINAL)/6_final.def.new $(FINAL)/6_final.def

# One component moved by one site in the rebuilt release 1.2 DEF
release-12-layout-changed:
	awk -f tests/cases/base_layout_moved.awk $(ECO_FINAL)/6_final.def > $(ECO_FINAL)/6_final.def.new
	mv $(ECO_FINAL)/6_final.def.new $(ECO_FINAL)/6_final.def

# ------------------------------------------------------------------------------
# Final GDS
# ------------------------------------------------------------------------------
# Each target damages FAULT_GDS in place.
PYTHON_EXE ?= python3
FAULT_GDS  ?= $(FINAL)/6_final.gds

gds-cell-moved:
	$(PYTHON_EXE) tests/cases/gds_damage.py move $(FAULT_GDS) $(FAULT_GDS:.gds=_damaged.gds)
	mv $(FAULT_GDS:.gds=_damaged.gds) $(FAULT_GDS)

gds-filler-removed:
	$(PYTHON_EXE) tests/cases/gds_damage.py unfill $(FAULT_GDS) $(FAULT_GDS:.gds=_damaged.gds)
	mv $(FAULT_GDS:.gds=_damaged.gds) $(FAULT_GDS)
