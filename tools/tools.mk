# ==============================================================================
# tools.mk : tool commands for synthesis, layout and equivalence
# ==============================================================================

SYNTH_TOOL   := gatesyn
PNR_EXE      := /usr/local/bin/laypnr
EQCHECK_TOOL := eqcheck

# Versions go into the stage stamps, so that a new tool rebuilds its stages.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_CMD = $(SYNTH_TOOL) tools/synth/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The stock flow runs every stage on the router with the project's hooks.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr
PNR_BATCH      = $(PNR_EXE) -no_init -exit
# Repair options that keep the ECO's frozen cells in place
REPAIR_IN_PLACE = tools/pnr/repair_in_place.tcl

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
REFERENCE_CMD = $(SYNTH_TOOL) ref
EQCHECK_CMD   = $(EQCHECK_TOOL) --config
EQUIVALENCE_CMD = tools/eqcheck/eqcheck.sh
