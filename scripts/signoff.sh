#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off and own checks
# ============================================================================
# Each step runs even when an earlier one failed, so that one run shows every
# miss. A step that needs a missing result fails. The last lines give each
# step's time, the verdicts and the total time.
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread counts are pinned, since the router's result depends on them. The
# partition's layout keeps 8, with which its releases have repeated exactly.
# The top's layout and sign-off take 12, and the partition's sign-off 3
# beside them, on a machine of 15 cores.
THREADS=${THREADS:-8}
TOP_THREADS=${TOP_THREADS:-12}
BESIDE_THREADS=${BESIDE_THREADS:-3}
# RECORD=1 renews runs/signoff.csv from this run (signoff run --record), as
# after a change that moves the main figures. CI cannot record.
RECORD=${RECORD:-0}
LOGS=build/signoff_run
mkdir -p "$LOGS"
rm -f "$LOGS"/*.result
source scripts/steps.sh
begin=$(date +%s)

# Only SIGNOFF PASS passes. The verdict line is kept for the summary.
signoff_level() {
    local level=$1 jobs=$2
    local record=()
    [ "$RECORD" = 1 ] && record=(--record)
    signoff run "signoff/$level.toml" -j "$jobs" --out "build/signoff/$level" "${record[@]}" > "$LOGS/$level.verdict" 2>&1
    local status=$?
    cat "$LOGS/$level.verdict"
    [ $status -eq 0 ] && tail -n 1 "$LOGS/$level.verdict" | grep -q "^SIGNOFF PASS"
}

# ----------------------------------------------------------------------------
# Partition layout, then its sign-off beside the top's layout
# ----------------------------------------------------------------------------
# The top reads only the partition's views, and the top's levels check reads
# the partition's sign-off, which ends well before the top's layout.
step partition_layout make ref_partition-gds ref_partition-views THREADS="$THREADS"
step_beside signoff_partition signoff_level ref_partition "$BESIDE_THREADS"
step top_layout make ref_builder-gds ref_builder-views THREADS="$TOP_THREADS"
join_steps

# ----------------------------------------------------------------------------
# Top sign-off beside the own checks
# ----------------------------------------------------------------------------
step_beside signoff_top signoff_level ref_builder "$TOP_THREADS"
step flat_timing      make flat-timing THREADS=2
step level_skew       make level-skew THREADS=2
step throughput       make throughput-latency THREADS=2
step instances        make instance-count
step mutant_proofs    make mutant-proofs
step floorplan        make check-floorplan-partition check-floorplan-top check-floorplan-final THREADS=2
step scan_partition   python3 scripts/scan_shift.py --netlist build/ref_partition/6_final.v
step scan_top         python3 scripts/scan_shift.py --netlist build/ref_builder/6_final.v --expect-chains 4 \
                      --lef build/ref_partition/views_final/ref_partition.lef
step slvt_partition   python3 scripts/slvt_share.py build/ref_partition/6_final.v --top ref_partition
step slvt_top         python3 scripts/slvt_share.py build/ref_builder/6_final.v --top ref_builder
step xprop            python3 scripts/xprop_reset.py
join_steps
step buffer_census    make buffer-census THREADS=4

# ----------------------------------------------------------------------------
# Hand-off views from the signed-off databases
# ----------------------------------------------------------------------------
step handoff          make handoff THREADS="$TOP_THREADS"
step release_pins     make check-release-pins
step withdrawn        make check-withdrawn-all HANDOFF=1

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
for level in ref_partition ref_builder; do
    verdict=$(tail -n 1 "$LOGS/$level.verdict" 2>/dev/null)
    echo "$level: ${verdict:-no verdict}"
done
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $(( ($(date +%s) - begin) / 60 )) min"
[ $failed -eq 0 ]
