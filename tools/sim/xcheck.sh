#!/usr/bin/env bash
# ============================================================================
# xcheck.sh -- four-state reset check of the control outputs in Poppy
# ============================================================================
# Usage: tools/sim/xcheck.sh [PATCH]   (a patch is applied to a copy of rtl/)

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_DIR:-$root/build/tb/xcheck}
# XCHECK_SOURCE: a patched copy of the sources, such as the ECO's
sources=${XCHECK_SOURCE:-$root}
patch=${1:-}

rm -rf "$work"
mkdir -p "$work"
cp -r "$sources/rtl" "$work/rtl"

# The kit's clock gate cell, as a behavioural stand-in written outside the
# repository for simulation only
cell="$work/icg_cell.sv"
cat > "$cell" <<'CELL'
module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELL
if [ -n "$patch" ]; then
  if ! patch -s -d "$work" -p1 < "$patch"; then
    echo "XCHECK FAIL: patch $patch does not apply"
    exit 1
  fi
fi

cd "$root"
poppy sim "$sources"/macros/*.sv "$work"/rtl/*.sv "$sources"/tb/xcheck_tb.sv "$cell" --top xcheck_tb --seed 1 \
  --threads 2 > "$work/xcheck.log" 2>&1
code=$?
tail -5 "$work/xcheck.log"
last=$(tail -1 "$work/xcheck.log")
if [ $code -ne 0 ] || ! grep -q '^XCHECK PASS$' "$work/xcheck.log"; then
  echo "XCHECK FAIL (exit $code)"
  exit 1
fi
exit 0
