#!/usr/bin/env bash
# Every CI step runs, each is counted, and any failure fails the whole run
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

# signoff prints SIGNOFF PARTIAL for a run with --only or --early; anything else is a failure
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF PARTIAL'
}

mkdir -p build/ci
step bench signoff_partial build/ci/bench.log signoff/rhc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_bench
step xcheck tb/xcheck.sh selftest
step review_cases tests/review_cases/run.sh
step stripe_starts tests/stripe_starts/run.sh
step stripe_starts_rejects_scrub_mutants tests/stripe_starts/run.sh selftest
step clipped_mutants tests/clipped_mutants/run.sh
step shot_stream tests/shot_stream/run.sh
step shot_stream_rejects_perturbed_model tests/shot_stream/run.sh selftest
step scrub_window tests/power/run.sh selftest
step rtl_equivalence tests/rtl_equivalence/run.sh selftest
step place make -C flow repair NUM_CORES=8
step floorplan_check make -C flow check NUM_CORES=8
step floorplan_check_rejects_bad_case make -C flow check-bad-case NUM_CORES=8
step floorplan_check_rejects_first_stage_tail make -C flow check-tail-bad-case NUM_CORES=8
step floorplan_check_rejects_missing_spare_group make -C flow check-spare-bad-case NUM_CORES=8
step floorplan_check_rejects_over_utilization make -C flow check-utilization-bad-case NUM_CORES=8
step early signoff_partial build/ci/early.log signoff/rhc.toml --early build/flow/results/ihp-sg13g2/rhc/base/3_3_repair.odb --out build/signoff/ci_early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
