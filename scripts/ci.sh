#!/usr/bin/env bash
# Checks of every landing: a serial first part, then six lanes side by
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

# Sign-off's early constraint checks of one level, on a placed DEF or a
# synthesized netlist
early_step() {
    local name=$1 config=$2 input=$3
    shift 3
    step "$name" signoff run "signoff/$config.toml" -j "$CI_JOBS" --early "$input" "$@" \
        --out "$build/signoff/$config.early"
}

# Sign-off runs in each lane take this many jobs; four lanes of sign-off
# runs and two of make steps share the machine.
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

# Then six lanes side by side: four of sign-off's function checks on the
# RTL and bench of every level, balanced by the steps' times in series, and
# two of make steps, which end well before them. Coverage and mutants are
# drawn on the RTL of every delivered release: release 1.1's top, release
# 2.2's top (which releases 3.0 and 4.0 reuse), the partition of releases
# 1.0 to 3.0 and release 4.0's partition. The other levels take the lock,
# the design and the bench: release 1.0's top and release 2.1's top are out
# of production, release 2.0's RTL is release 1.1's (its patch is empty),
# and release 2.2's partition RTL is release 1.0's.
SUPERSEDED="${CI_FUNCTION_CHECKS_SUPERSEDED:-lock,design,bench}"
lane_a() {
    function_step signoff-eco-function qte_top_eco "$FUNCTION"
    function_step signoff-top-function qte_top "$SUPERSEDED"
}
lane_b() {
    function_step signoff-top-lp-function qte_top_lp "$FUNCTION"
    function_step signoff-trial-135-function qte_trial_135 "$SUPERSEDED"
}
lane_c() {
    function_step signoff-trial-sp-function qte_trial_sp "$FUNCTION"
    function_step signoff-top-135-function qte_top_135 "$SUPERSEDED"
}
lane_e() {
    function_step signoff-trial-function qte_trial "$FUNCTION"
    function_step signoff-eco-135-function qte_top_135_eco "$SUPERSEDED"
    function_step signoff-trial-lp-function qte_trial_lp "${CI_FUNCTION_CHECKS_TRIAL_LP:-lock,design,bench}"
    function_step signoff-top-compact-function qte_top_compact "${CI_FUNCTION_CHECKS_COMPACT:-lock,design}"
    function_step signoff-top-sp-function qte_top_sp "${CI_FUNCTION_CHECKS_SP_TOP:-lock,design}"
}

# Make steps of releases 1.0 to 2.1: the reset sequencing bench on every
# delivered release's sources, the partitions of releases 1.0 and 2.0
# through global placement with their floorplan targets, release 1.0's
# also with its sanity check and equivalence, and the early checks of
# every level, each top on its netlist and the views of its placed
# partition
lane_d() {
    step reset-bench make reset-bench
    step synth make synth
    step place-trial make place-trial
    step placed-sanity make placed-sanity-qte_trial
    step layout-check make layout-check-qte_trial
    step equivalence make equiv
    early_step early-trial qte_trial "$build/qte_trial/place.def"
    step placed-views make placed-views
    step top-netlists make "$build/eco/qte_top/synth.v" "$build/135/qte_top/synth.v" \
        "$build/135eco/qte_top/synth.v"
    early_step early-top qte_top "$build/qte_top/synth.v" \
        -D partition_views="$build/qte_trial/placed_views"
    early_step early-eco qte_top_eco "$build/eco/qte_top/synth.v" \
        -D partition_views="$build/qte_trial/placed_views"
    step place-trial-135 make check-grade-placed-trial
    early_step early-trial-135 qte_trial_135 "$build/135/qte_trial/place.def"
    step placed-views-135 make grade-placed-views
    early_step early-top-135 qte_top_135 "$build/135/qte_top/synth.v" \
        -D partition_views="$build/135/qte_trial/placed_views"
    early_step early-eco-135 qte_top_135_eco "$build/135eco/qte_top/synth.v" \
        -D partition_views="$build/135/qte_trial/placed_views"
}

# Make steps of releases 2.2 to 4.0: release 4.0's benches on its RTL,
# release 2.2's partition routed for the pins that release 4.0's floorplan
# takes, release 4.0's partition through global placement with its placed
# checks and equivalence, and the early checks of every level, each top on
# release 2.2's netlist and the views of its placed partition
lane_f() {
    step sp-bench make sp-bench
    step sp-cases make sp-cases
    step sp-partition-bench-rtl make sp-partition-bench SP_PARTITION_BENCH_BUILDS=rtl
    step route-trial-lp make "$build/lp/qte_trial/final.def"
    step synth-sp make "$build/sp/qte_trial/synth.v"
    step place-trial-sp make sp-place
    step placed-sanity-sp make sp-placed-sanity
    step layout-check-sp make check-sp-placed-layout
    step equivalence-sp make sp-equiv
    early_step early-trial-sp qte_trial_sp "$build/sp/qte_trial/place.def"
    early_step early-trial-lp qte_trial_lp "$build/lp/qte_trial/place.def"
    step placed-views-sp make sp-placed-views
    step placed-views-lp make lp-placed-views
    step top-netlist-lp make "$build/lp/qte_top/synth.v"
    early_step early-top-sp qte_top_sp "$build/lp/qte_top/synth.v" \
        -D partition_views="$build/sp/qte_trial/placed_views"
    early_step early-top-lp qte_top_lp "$build/lp/qte_top/synth.v" \
        -D partition_views="$build/lp/qte_trial/placed_views"
    early_step early-top-compact qte_top_compact "$build/lp/qte_top/synth.v" \
        -D partition_views="$build/lp/qte_trial/placed_views"
}

lane_a & lane_b & lane_c & lane_e & lane_d & lane_f &
wait

# Count every step's verdict; a step without one counts as failed.
expected=53
passed=$(cat "$build"/ci/*.result 2>/dev/null | grep -c '^PASS ')
failed=$(cat "$build"/ci/*.result 2>/dev/null | grep -c '^FAIL ')
if [ $((passed + failed)) -ne "$expected" ]; then
    echo "ci: $((passed + failed)) verdicts for $expected steps"
    failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
