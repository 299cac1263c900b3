#!/usr/bin/env bash
# ============================================================================
# scan_netlist.sh -- netlist of a saved layout, scan outputs kept
# ============================================================================
# Usage: tools/sim/scan_netlist.sh ODB NETLIST   (called by scripts/scan_flush.py)

set -u

odb=$1
netlist=$2
script=$(mktemp --suffix .tcl)
trap 'rm -f "$script"' EXIT

# Tap, fill and decap cells carry no signal and have no model.
cat > "$script" <<'TCL'
read_db $::env(SCAN_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
TCL
SCAN_ODB=$odb SCAN_NETLIST=$netlist /usr/local/bin/laypnr -no_init -exit -threads "${SCAN_THREADS:-3}" "$script"
