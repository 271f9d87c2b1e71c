#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild all four levels and sign them off
# ============================================================================
# Every step runs even after a failure, so that one miss does not hide the
# others; the script fails if any step failed.

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-7}
results=()
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        results+=("PASS  $name  $((SECONDS - start)) s")
    else
        results+=("FAIL  $name  $((SECONDS - start)) s")
        failed=1
    fi
}

# Two sign-off runs side by side, each with a log of its own
signoff_pair() {
    local first=$1 second=$2 pids=() status=0
    for level in "$first" "$second"; do
        signoff run "signoff/$level.toml" -j "$signoff_threads" ${SIGNOFF_ARGS:-} --out "build/signoff/$level" \
            > "build/signoff/$level.log" 2>&1 &
        pids+=($!)
    done
    for index in 0 1; do
        wait "${pids[$index]}" || status=1
    done
    tail -n 3 "build/signoff/$first.log" "build/signoff/$second.log"
    return $status
}

mkdir -p build/signoff

# Layouts: release 1.0's block and column, then the ECO on that block
step "block layout, GDS and views" make final gds views THREADS="$threads"
step "column netlist, layout and GDS" make column THREADS="$threads"
step "ECO block layout, GDS and views" make eco_gds eco_views THREADS="$threads"
step "ECO column netlist, layout, GDS and frozen start" make eco_column eco_column_start THREADS="$threads"

# Sign-off command, blocks first, since each column reads its block's report.
# SIGNOFF_ARGS passes --record when the runs are to become the record.
step "sign-off tumut_cmd and tumut_cmd_eco1" signoff_pair tumut_cmd tumut_cmd_eco1
step "sign-off tumut_column and tumut_column_eco1" signoff_pair tumut_column tumut_column_eco1

# Own checks of release 1.0
step "clock trees, cells, views, flat timing, scan shift" make checks
step "feedthrough report" make column_feedthrough
step "four-state check after reset" make -C tests/xcheck

# Own checks of the ECO design
step "ECO runs against the frozen and the ECO RTL" make eco_counterexamples
step "ECO floorplan and scan chains" make eco_floorplan_check
step "ECO clock trees, cells, views, flat timing, scan shift" make eco_checks
step "ECO feedthrough report" make eco_column_feedthrough
step "ECO four-state check after reset" make eco_xcheck
step "ECO reset to response path" make eco_reset_path

echo "=== summary"
printf '%s\n' "${results[@]}"
exit $failed
