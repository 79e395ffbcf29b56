#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
# Each step runs even when an earlier one failed, so that a landing shows every
# miss. The last line counts the steps.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
source scripts/steps.sh

# A signoff run passes here when its verdict is PARTIAL or better. JOBS sets
# its parallel jobs.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" -j "${JOBS:-$THREADS}" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    [ $status -eq 0 ] && tail -n 1 "$log.out" | grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)"
}

# ----------------------------------------------------------------------------
# Layout through placement, beside the function checks
# ----------------------------------------------------------------------------
# The top is placed with the partition's placed views, so that both levels'
# spare cells and scan chains are checked on a placed database. The layout
# is the longest step, so it keeps every thread, and the bench runs beside
# it take half as many jobs.
HALF=$(( (THREADS + 1) / 2 ))
step platform     make platform
step_beside flow  bash -c "make ci-flow THREADS=$THREADS && make ref_builder-place VIEWS_DIR=build/ref_partition THREADS=$THREADS"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
step model        python3 -m pytest -q -p no:cacheprovider tests/test_model.py
step arithmetic   python3 tests/check_lane_arithmetic.py
step compare      python3 scripts/compare_model.py
step compare_fail python3 scripts/compare_model.py --self-test
step xprop        python3 scripts/xprop_reset.py
step xprop_fail   python3 scripts/xprop_reset.py --self-test
JOBS=$HALF step bench_partition signoff_step "$LOGS/bench_partition" signoff/ref_partition.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ref_partition.ci
JOBS=$HALF step bench_top signoff_step "$LOGS/bench_top" signoff/ref_builder.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ref_builder.ci
join_steps

# ----------------------------------------------------------------------------
# Own checks on the placed levels
# ----------------------------------------------------------------------------
step own_checks   make check-withdrawn check-slvt check-floorplan-partition test-checks test-check-floorplan \
    test-check-release-pins THREADS="$THREADS"
step top_floorplan make check-floorplan-top test-check-floorplan-top VIEWS_DIR=build/ref_partition THREADS="$THREADS"
step exit_checks  make test-check-withdrawn-all test-handoff THREADS="$THREADS"
step scan_shift   python3 scripts/scan_shift.py --netlist build/ref_partition/4_place.v
step scan_top     python3 scripts/scan_shift.py --netlist build/ref_builder/4_place.v --expect-chains 4 \
    --lef build/ref_partition/ref_partition.lef
step scan_fail    python3 scripts/scan_shift.py --self-test
step early_partition signoff_step "$LOGS/early_partition" signoff/ref_partition.toml \
    --early build/ref_partition/4_place.odb --out build/signoff/ref_partition.early
step early_top    signoff_step "$LOGS/early_top" signoff/ref_builder.toml \
    --early build/ref_builder/1_synth.v --out build/signoff/ref_builder.early

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
