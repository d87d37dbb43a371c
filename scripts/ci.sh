#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.lane

# Each step prints its verdict into its lane's file; the lanes run side by side and are counted
# at the end, so a lane that dies without a verdict leaves its steps uncounted and fails below.
step() {
    local lane=$1 name=$2
    shift 2
    local log=build/ci/$name.log
    local start=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name  ($(( $(date +%s) - start )) s)" >> build/ci/$lane.lane
    else
        {
            echo "FAIL  $name  ($(( $(date +%s) - start )) s), last lines of $log:"
            tail -n 25 "$log" | sed 's/^/      /'
        } >> build/ci/$lane.lane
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
function_lane() {
    step function top-function signoff_step build/ci/top-function signoff/sopris_rf.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/so-sopris_rf
    step function slice-function signoff_step build/ci/slice-function signoff/rf_slice.toml --only lock,design,bench -j 8 --out build/ci/so-rf_slice
    step function sched-function signoff_step build/ci/sched-function signoff/rf_sched.toml --only lock,design,bench -j 8 --out build/ci/so-rf_sched
    step function reset-xcheck make xcheck
}

# FLOW AND EARLY SIGN-OFF
flow_lane() {
    step flow slice-place make ci-place NUM_THREADS=8
    step flow slice-plan-check make check-plan-rf_slice
    step flow sched-synth make synth-rf_sched NUM_THREADS=8
    step flow top-synth make synth-sopris_rf NUM_THREADS=8
    step flow slice-early signoff_step build/ci/slice-early signoff/rf_slice.toml --early build/rf_slice/place.odb -j 8 --out build/ci/early-rf_slice
    step flow sched-early signoff_step build/ci/sched-early signoff/rf_sched.toml --early build/rf_sched/synth.v -j 8 --out build/ci/early-rf_sched
    step flow top-early signoff_step build/ci/top-early signoff/sopris_rf.toml --early build/sopris_rf/synth.v -j 8 --out build/ci/early-sopris_rf
}

start=$(date +%s)
function_lane &
flow_lane &
wait
cat build/ci/function.lane build/ci/flow.lane 2>/dev/null
expected=11
passed=$(cat build/ci/*.lane 2>/dev/null | grep -c '^PASS ')
failed=$(cat build/ci/*.lane 2>/dev/null | grep -c '^FAIL ')
missing=$((expected - passed - failed))
echo
if [ "$missing" -ne 0 ]; then
    echo "$missing steps gave no verdict"
    failed=$((failed + missing))
fi
grep '^FAIL ' build/ci/*.lane 2>/dev/null | awk '{print "failed: " $2}'
echo "$passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
