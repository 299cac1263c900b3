#!/usr/bin/env bash
# ==============================================================================
# ci.sh : checks run on every landing
# ==============================================================================
# Runs the sign-off function checks beside the flow through placement, then
# the checks on the placed layout, and prints one line per check and a count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# run NAME COMMAND...: a step passes when its command exits 0.
run() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "FAIL  $name  ($((SECONDS - start)) s), log $out/$name.log"
        tail -15 "$out/$name.log" | sed 's/^/      /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# refuse NAME COMMAND...: a step passes when its command fails, which shows a
# check of the project's own catching its bad input.
refuse() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL  $name  ($((SECONDS - start)) s): the bad input was accepted"
        failed=$((failed + 1))
        failures+=("$name")
    else
        echo "PASS  $name  ($((SECONDS - start)) s): the bad input was refused"
        passed=$((passed + 1))
    fi
}

# pinned FIRST LAST COMMAND...: runs on those cores where the machine has them.
pinned() {
    local first=$1 last=$2
    shift 2
    if [ "$last" -lt "$(nproc)" ]; then
        taskset -c "$first-$last" "$@"
    else
        "$@"
    fi
}

# ------------------------------------------------------------------------------
# Function and flow, side by side
# ------------------------------------------------------------------------------
pinned 0 3 signoff run signoff/grant_scheduler.toml --only lock,design,bench,coverage \
    --out "$out/signoff" > "$out/signoff_function.log" 2>&1 &
function_job=$!
pinned 12 14 signoff run signoff/grant_scheduler.toml --only mutants \
    --out "$out/signoff_mutants" > "$out/signoff_mutants.log" 2>&1 &
mutants_job=$!

run model_selftest  tools/sim/model_selftest.sh
run reset_xcheck    tools/sim/xcheck.sh
run flow_to_place   make ci-flow THREADS=4 FIRST_CPU=8

if wait $function_job; then
    echo "PASS  signoff_function"
    passed=$((passed + 1))
else
    echo "FAIL  signoff_function, log $out/signoff_function.log"
    tail -25 "$out/signoff_function.log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("signoff_function")
fi

if wait $mutants_job; then
    echo "PASS  signoff_mutants"
    passed=$((passed + 1))
else
    echo "FAIL  signoff_mutants, log $out/signoff_mutants.log"
    tail -25 "$out/signoff_mutants.log" | sed 's/^/      /'
    failed=$((failed + 1))
    failures+=("signoff_mutants")
fi

# ------------------------------------------------------------------------------
# Placed layout
# ------------------------------------------------------------------------------
run equivalence      make equivalence THREADS=4 FIRST_CPU=8
run signoff_early    make early THREADS=4 FIRST_CPU=8
run floorplan_rules  make check-floorplan
refuse floorplan_rules_bad_input \
    make check-floorplan CHECK_DEF=tests/cases/floorplan_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad.mk

# ------------------------------------------------------------------------------
# Committed abstract
# ------------------------------------------------------------------------------
# The bad input is the abstract without its footprint, which the check must
# refuse for that reason and no other.
run abstract_footprint \
    make check-abstract CHECK_ABSTRACT=views/grant_scheduler.lef CHECK_ABSTRACT_WORK=$out/check_abstract
sed -f tests/cases/abstract_no_footprint.sed views/grant_scheduler.lef > "$out/no_footprint.lef"
run abstract_footprint_bad_input bash -c "! make check-abstract CHECK_ABSTRACT=$out/no_footprint.lef \
    CHECK_ABSTRACT_OVERLAP=views/grant_scheduler_overlap.lef CHECK_ABSTRACT_WORK=$out/check_abstract_bad \
    > $out/check_abstract_bad.log 2>&1 && grep -q 'FAIL abstract: no OVERLAP footprint' $out/check_abstract_bad.log"

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
