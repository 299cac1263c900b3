#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh -- scan shift bench in Poppy
# ============================================================================
# Usage: tools/sim/scan_sim.sh WORK TOP SAMPLES FILE...   (called by scripts/scan_flush.py)

set -u

work=$1
top=$2
samples=$3
shift 3

# The netlist is zero-delay, so timing checks and specify paths are off.
exec poppy sim "$@" +incdir+"$work" --top "$top" --seed 1 --threads "${SCAN_THREADS:-3}" \
  -nospecify +samples="$samples"
