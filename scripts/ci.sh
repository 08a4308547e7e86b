#!/usr/bin/env bash
# Checks of every landing, in order; prints one line a step and a count
set -u
cd "$(dirname "$0")/.."

build=build
mkdir -p "$build/ci"
passed=0
failed=0

step() {
    local name=$1
    shift
    local log="$build/ci/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), log $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Sign-off's function checks on the RTL and bench of both levels
step signoff-top-function signoff run signoff/qte_top.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_top"
step signoff-trial-function signoff run signoff/qte_trial.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_trial"

# The same on release 1.1's patched copy of the top's RTL and bench
step eco-sources make eco-src
step signoff-eco-function signoff run signoff/qte_top_eco.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_top_eco"

# The same on the 135 MHz grade's copy of the sources, both levels
step grade-sources make grade-src
step grade-constraints make check-grade-constraints check-grade-constraints-selftest
step signoff-top-135-function signoff run signoff/qte_top_135.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_top_135"
step signoff-trial-135-function signoff run signoff/qte_trial_135.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_trial_135"

# The same on release 2.1's patched copy of the grade's top
step eco-135-sources make eco-135-src
step signoff-eco-135-function signoff run signoff/qte_top_135_eco.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_top_135_eco"

# The same on release 2.2's patched copy. The partition's sources must
# equal release 2.1's, whose coverage and mutants the grade's step above
# already draws, so its own step takes the lock, design and bench alone.
step lp-sources make lp-src check-lp-partition-rtl
step signoff-top-lp-function signoff run signoff/qte_top_lp.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_top_lp"
step signoff-trial-lp-function signoff run signoff/qte_trial_lp.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS_TRIAL_LP:-lock,design,bench}" --out "$build/signoff/ci_qte_trial_lp"
step power-units-selftest make power-units-selftest

# Release 3.0 reuses release 2.2's RTL, bench and partition, so its step
# takes the lock and the design alone, with the self-tests of its own
# floorplan checks.
step signoff-top-compact-function signoff run signoff/qte_top_compact.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS_COMPACT:-lock,design}" --out "$build/signoff/ci_qte_top_compact"
step compact-selftests sh -c "python3 checks/cut_lines.py --selftest && python3 checks/pin_order.py --selftest"

# Release 4.0's copy of the sources, whose top files must be release 2.2's.
# The partition's RTL is new, so its step draws coverage and mutants too,
# while the top's step takes the lock and the design alone. The level
# buffers' counts through the block bench and the locked partition bench on
# the RTL follow, with the self-tests of release 4.0's own tables.
step sp-sources make sp-src check-sp-top-rtl
step signoff-trial-sp-function signoff run signoff/qte_trial_sp.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out "$build/signoff/ci_qte_trial_sp"
step signoff-top-sp-function signoff run signoff/qte_top_sp.toml -j 8 \
    --only "${CI_FUNCTION_CHECKS_SP_TOP:-lock,design}" --out "$build/signoff/ci_qte_top_sp"
step sp-bench make sp-bench
step sp-cases make sp-cases
step sp-partition-bench-rtl make sp-partition-bench SP_PARTITION_BENCH_BUILDS=rtl
step sp-selftests make sp-selftests

# The partition through global placement, then its placed netlist
step synth make synth
step place-trial make place-trial
step placed-sanity make placed-sanity-qte_trial
step layout-check make layout-check-qte_trial
step equivalence make equiv

# The grade's partition through global placement, its floorplan targets
# and its constraints before routing
step place-trial-135 make check-grade-placed-trial
step early-trial-135 signoff run signoff/qte_trial_135.toml --early "$build/135/qte_trial/place.def" \
    --out "$build/signoff/qte_trial_135.early"

# Constraints of both levels before routing
step early-trial make early-qte_trial EARLY_qte_trial="$build/qte_trial/place.def"
step placed-views make placed-views
step early-top make early-qte_top \
    EARLY_FLAGS_qte_top="-D partition_views=$build/qte_trial/placed_views"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
