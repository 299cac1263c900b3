#!/usr/bin/env bash
# ============================================================================
# model_selftest.sh -- reference model against hand-worked cases in Poppy
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SELFTEST_DIR:-$root/build/tb/selftest}
mkdir -p "$work"
cd "$root"
poppy sim model/grant_model_pkg.sv model/grant_model_selftest.sv --top grant_model_selftest \
  > "$work/selftest.log" 2>&1
code=$?
cat "$work/selftest.log"
if [ $code -ne 0 ] || [ "$(tail -1 "$work/selftest.log")" != "SELFTEST PASS" ]; then
  echo "SELFTEST FAIL (exit $code)"
  exit 1
fi
