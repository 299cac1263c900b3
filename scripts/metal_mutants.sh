#!/usr/bin/env bash
# ============================================================================
# metal_mutants.sh -- bench runs against mutants of the release 1.3 change
# ============================================================================
# Usage: scripts/metal_mutants.sh [NAME ...]   (no name runs every mutant)
# Runs on the patched copy of release 1.3 (make metal-src, or
# METAL_SOURCES). The bench is built unoptimized unless BENCH_OPT says
# otherwise, because each mutant needs a build of its own.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/metal_mutants
sources=${METAL_SOURCES:-$root/build/metal/src}
work=$root/build/metal/mutants
export BENCH_OPT=${BENCH_OPT:--O0}
export BENCH_TIMEOUT=${BENCH_TIMEOUT:-900}

# Runs that must catch each mutant
declare -A catchers=(
  [control_write_enables]="workload config"
  [enables_write_ignored]="workload search_limit"
  [enables_read_zero]="latency"
  [enables_alias_control]="workload config"
  [id_revision]="latency"
  [enables_other_bits]="latency"
  [reset_value]="latency resets"
  [enables_ack_new]="workload"
  [control_read_zero]="latency"
  [control_write_stale]="resets"
)

names=("$@")
[ ${#names[@]} -eq 0 ] && names=($(ls "$cases" | sed -n 's/\.patch$//p'))

# Copy of the tree, with an optional patch
prepare() {
  local tree=$1
  local patch=$2
  rm -rf "$tree"
  mkdir -p "$tree/tools"
  cp -r "$sources/rtl" "$sources/tb" "$sources/model" "$sources/macros" "$tree/"
  cp -r "$root/tools/sim" "$tree/tools/"
  if [ -n "$patch" ] && ! patch -s -d "$tree" -p1 < "$patch"; then
    echo "MUTANT ERROR: $(basename "$patch") does not apply"
    return 1
  fi
}

if [ ! -d "$sources/rtl" ]; then
  echo "MUTANTS FAIL: no patched sources in $sources (make metal-src)"
  exit 1
fi

status=0

# Clean tree over the union of the catching runs
clean_runs=$(for name in "${names[@]}"; do echo ${catchers[$name]:-}; done | tr ' ' '\n' | sort -u | tr '\n' ' ')
prepare "$work/clean" "" || exit 1
echo "clean tree: $clean_runs"
if ! BENCH_DIR="$work/clean/build" "$work/clean/tools/sim/bench.sh" $clean_runs; then
  echo "MUTANTS FAIL: the clean tree fails"
  exit 1
fi

# Mutants
for name in "${names[@]}"; do
  patch_file=$cases/$name.patch
  runs=${catchers[$name]:-}
  if [ ! -f "$patch_file" ] || [ -z "$runs" ]; then
    echo "MUTANT ERROR: $name has no patch or no catching runs"
    status=1
    continue
  fi
  tree=$work/$name
  if ! prepare "$tree" "$patch_file"; then
    status=1
    continue
  fi
  echo "mutant $name: $runs"
  log=$work/$name.log
  BENCH_DIR="$tree/build" "$tree/tools/sim/bench.sh" $runs > "$log" 2>&1
  code=$?
  cat "$log"
  if grep -q '^BUILD FAIL' "$log"; then
    echo "MUTANT ERROR: $name does not build"
    status=1
  elif [ $code -eq 0 ]; then
    echo "MUTANT SURVIVED: $name"
    status=1
  else
    echo "MUTANT CAUGHT: $name by $(awk '$2 == "FAIL" { printf "%s ", $1 }' "$log")"
    missed=$(awk '$2 == "PASS" { printf "%s ", $1 }' "$log")
    [ -n "$missed" ] && echo "note: $name passes $missed"
  fi
done

if [ $status -eq 0 ]; then
  echo "MUTANTS PASS: ${#names[@]} caught"
else
  echo "MUTANTS FAIL"
fi
exit $status
