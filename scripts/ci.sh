#!/usr/bin/env bash
# Checks of every landing: a serial first part, then four lanes side by
# side; prints one line a step and a count
set -u
cd "$(dirname "$0")/.."

build=build
rm -rf "$build/ci"
mkdir -p "$build/ci"

# Each step writes its verdict to its own file, so that steps in parallel
# lanes can be counted at the end.
step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$build/ci/$name.result"
    else
        {
            echo "FAIL $name ($((SECONDS - start)) s), log $log:"
            tail -n 25 "$log" | sed 's/^/    /'
        } | tee "$build/ci/$name.result"
    fi
}

# Sign-off's function checks on one configuration: lock, design, bench,
# coverage and mutants unless CHECKS says less
function_step() {
    local name=$1 config=$2 checks=$3
    step "$name" signoff run "signoff/$config.toml" -j "$CI_JOBS" --only "$checks" \
        --out "$build/signoff/ci_$config"
}
FUNCTION="${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# Sign-off runs in each lane take this many jobs; four lanes of sign-off
# runs and one of make steps share the machine.
CI_JOBS=${CI_JOBS:-3}

# First, in order: the patched copies of the sources, which the sign-off
# runs below read, and the quick self-tests.
step eco-sources make eco-src
step grade-sources make grade-src
step grade-constraints make check-grade-constraints check-grade-constraints-selftest
step eco-135-sources make eco-135-src
# Release 2.2's partition sources must equal release 2.1's, whose coverage
# and mutants the grade's partition step already draws.
step lp-sources make lp-src check-lp-partition-rtl
step power-units-selftest make power-units-selftest
step compact-selftests sh -c "python3 checks/cut_lines.py --selftest && python3 checks/pin_order.py --selftest"
# Release 4.0's copy of the sources, whose top files must be release 2.2's
step sp-sources make sp-src check-sp-top-rtl
step sp-selftests make sp-selftests

# Then five lanes side by side, four of sign-off's function checks on the
# RTL and bench of every level and one of make steps, balanced by the
# steps' times in series. The function checks cover both levels of release
# 1.0, release 1.1's patched top, both levels of the 135 MHz grade, release
# 2.1's patched top, release 2.2's top (its partition takes the lock,
# design and bench alone), release 3.0's top and release 4.0's top (the lock
# and the design alone, since they reuse release 2.2's top RTL), and
# release 4.0's partition, whose RTL is new, with coverage and mutants.
lane_a() {
    function_step signoff-top-function qte_top "$FUNCTION"
    function_step signoff-eco-function qte_top_eco "$FUNCTION"
}
lane_b() {
    function_step signoff-top-lp-function qte_top_lp "$FUNCTION"
    function_step signoff-trial-135-function qte_trial_135 "$FUNCTION"
}
lane_c() {
    function_step signoff-trial-sp-function qte_trial_sp "$FUNCTION"
    function_step signoff-top-135-function qte_top_135 "$FUNCTION"
}
lane_e() {
    function_step signoff-eco-135-function qte_top_135_eco "$FUNCTION"
    function_step signoff-trial-function qte_trial "$FUNCTION"
    function_step signoff-trial-lp-function qte_trial_lp "${CI_FUNCTION_CHECKS_TRIAL_LP:-lock,design,bench}"
    function_step signoff-top-compact-function qte_top_compact "${CI_FUNCTION_CHECKS_COMPACT:-lock,design}"
    function_step signoff-top-sp-function qte_top_sp "${CI_FUNCTION_CHECKS_SP_TOP:-lock,design}"
}
# The make steps, in order in one lane: release 4.0's level buffer counts
# through the block bench, its cases and the locked partition bench on the
# RTL; then the partition through global placement and its placed netlist,
# the grade's partition through global placement with its floorplan targets
# and early constraints, and the constraints of both levels before routing.
lane_d() {
    step sp-bench make sp-bench
    step sp-cases make sp-cases
    step sp-partition-bench-rtl make sp-partition-bench SP_PARTITION_BENCH_BUILDS=rtl
    step synth make synth
    step place-trial make place-trial
    step placed-sanity make placed-sanity-qte_trial
    step layout-check make layout-check-qte_trial
    step equivalence make equiv
    step place-trial-135 make check-grade-placed-trial
    step early-trial-135 signoff run signoff/qte_trial_135.toml --early "$build/135/qte_trial/place.def" \
        --out "$build/signoff/qte_trial_135.early"
    step early-trial make early-qte_trial EARLY_qte_trial="$build/qte_trial/place.def"
    step placed-views make placed-views
    step early-top make early-qte_top \
        EARLY_FLAGS_qte_top="-D partition_views=$build/qte_trial/placed_views"
}
lane_a & lane_b & lane_c & lane_e & lane_d &
wait

# Count every step's verdict; a step without one counts as failed.
expected=33
passed=$(cat "$build"/ci/*.result 2>/dev/null | grep -c '^PASS ')
failed=$(cat "$build"/ci/*.result 2>/dev/null | grep -c '^FAIL ')
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: $((passed + failed)) verdicts for $expected steps"
    failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
