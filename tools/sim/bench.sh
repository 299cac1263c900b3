#!/usr/bin/env bash
# ============================================================================
# bench.sh -- build the testbench in Verilator and run its runs
# ============================================================================
# Usage: tools/sim/bench.sh [test ...]   (from the project's root; no test runs all)
# BENCH_OPT=-O0 builds the C++ unoptimized: about a minute instead of twenty,
# with runs about fifteen times slower, for single runs while editing.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BENCH_DIR:-$root/build/tb/bench}
runs=(workload latency resets backpressure feedback frame_close search_limit overload config same_onu idle_onu hazard)
[ $# -gt 0 ] && runs=("$@")

cd "$root"
sources=(model/grant_model_pkg.sv tb/grant_scheduler_tb.sv macros/*.sv rtl/*.sv)

# Build
mkdir -p "$work"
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

opt=()
[ -n "${BENCH_OPT:-}" ] && opt=(-MAKEFLAGS "OPT_FAST=$BENCH_OPT OPT_SLOW=$BENCH_OPT")
if ! verilator --binary --timing -j 3 "${opt[@]}" -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
       --top-module grant_scheduler_tb -Mdir "$work/obj" "${sources[@]}" "$cell" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# Runs
status=0
for run in "${runs[@]}"; do
  log="$work/$run.log"
  start=$(date +%s.%N)
  timeout "${BENCH_TIMEOUT:-120}" "$work/obj/Vgrant_scheduler_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\[.*%Error\|^%Error\|^Aborting' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-14s %-4s %6.2f s  %s\n' "$run" "$verdict" "$seconds" "$figures"
done
exit $status
