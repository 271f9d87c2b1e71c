#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild both levels and sign them off
# ============================================================================
# Every step runs even after a failure, so that one miss does not hide the
# others; the script fails if any step failed.

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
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

# Layout of the block, its views and the column
step "block layout, GDS and views" make final gds views THREADS="$threads"
step "column netlist, layout and GDS" make column THREADS="$threads"

# Sign-off command, one level at a time, block first. SIGNOFF_ARGS passes
# --record when the run is to become the record.
step "sign-off tumut_cmd" signoff run signoff/tumut_cmd.toml -j "$threads" ${SIGNOFF_ARGS:-} --out build/signoff/tumut_cmd
step "sign-off tumut_column" signoff run signoff/tumut_column.toml -j "$threads" ${SIGNOFF_ARGS:-} --out build/signoff/tumut_column

# Own checks
step "clock trees, cells, views, flat timing, scan shift" make checks
step "feedthrough report" make column_feedthrough
step "four-state check after reset" make -C tests/xcheck

echo "=== summary"
printf '%s\n' "${results[@]}"
exit $failed
