#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# Passes only on a verdict line that the run printed; a missing line fails.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.raw" 2>&1
    local status=$?
    cat "$log.raw"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.raw"
}

# FUNCTION
step top-function signoff_step build/ci/top-function signoff/sopris_rf.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so-sopris_rf
step slice-function signoff_step build/ci/slice-function signoff/rf_slice.toml --only lock,design,bench -j 8 --out build/ci/so-rf_slice
step sched-function signoff_step build/ci/sched-function signoff/rf_sched.toml --only lock,design,bench -j 8 --out build/ci/so-rf_sched
step reset-xcheck make xcheck

# FLOW
step slice-place make ci-place NUM_THREADS=8
step slice-plan-check make check-plan-rf_slice
step sched-synth make synth-rf_sched NUM_THREADS=8
step top-synth make synth-sopris_rf NUM_THREADS=8

# EARLY SIGN-OFF
step slice-early signoff_step build/ci/slice-early signoff/rf_slice.toml --early build/rf_slice/place.odb -j 8 --out build/ci/early-rf_slice
step sched-early signoff_step build/ci/sched-early signoff/rf_sched.toml --early build/rf_sched/synth.v -j 8 --out build/ci/early-rf_sched
step top-early signoff_step build/ci/top-early signoff/sopris_rf.toml --early build/sopris_rf/synth.v -j 8 --out build/ci/early-sopris_rf

echo
[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
