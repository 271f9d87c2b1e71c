#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild a release's layouts and sign off its two levels
# ============================================================================
# Usage: scripts/signoff.sh [RELEASE]    RELEASE is 1.4 (the default), 1.3, 1.2, 1.1 or 1.0
#
# Builds the chain of layouts that the release stands on (release 1.0's
# block and column, then ECO 1 on that block, ECO 2 on ECO 1's, the memory
# clock gates on ECO 2's and ECO 3 on the gated block, each with its
# column), signs off the
# release's block and then its column with the sign-off command, and runs
# the release's own checks. Every step runs
# even after a failure, so that one miss does not hide the others; the
# script fails if any step failed.

set -u
cd "$(dirname "$0")/.."

release=${1:-1.4}
threads=${THREADS:-8}
signoff_threads=${SIGNOFF_THREADS:-14}
results=()
failed=0

case $release in
    1.0) block=tumut_cmd      column=tumut_column ;;
    1.1) block=tumut_cmd_eco1 column=tumut_column_eco1 ;;
    1.2) block=tumut_cmd_eco2 column=tumut_column_eco2 ;;
    1.3) block=tumut_cmd_lp   column=tumut_column_lp ;;
    1.4) block=tumut_cmd_eco3 column=tumut_column_eco3 ;;
    *)   echo "signoff.sh: FAIL, no release '$release' (1.4, 1.3, 1.2, 1.1 or 1.0)"; exit 2 ;;
esac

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

# One sign-off run with a log of its own. SIGNOFF_ARGS passes --record when
# the runs are to become the record.
signoff_level() {
    local level=$1 status=0
    # shellcheck disable=SC2086
    signoff run "signoff/$level.toml" -j "$signoff_threads" ${SIGNOFF_ARGS:-} --out "build/signoff/$level" \
        > "build/signoff/$level.log" 2>&1 || status=1
    tail -n 3 "build/signoff/$level.log"
    return $status
}

mkdir -p build/signoff
echo "=== release $release: $block and $column"

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

step "block layout, GDS and views" make final gds views THREADS="$threads"
step "column netlist, layout and GDS" make column THREADS="$threads"
if [ "$release" != 1.0 ]; then
    step "ECO 1 block layout, GDS and views" make eco_gds eco_views THREADS="$threads"
    step "ECO 1 column netlist, layout, GDS and frozen start" make eco_column eco_column_start THREADS="$threads"
fi
if [ "$release" != 1.0 ] && [ "$release" != 1.1 ]; then
    step "ECO 2 block layout, GDS and views" make eco2_gds eco2_views THREADS="$threads"
    step "ECO 2 column netlist, layout, GDS and frozen start" make eco2_column eco2_column_start THREADS="$threads"
fi
if [ "$release" = 1.3 ] || [ "$release" = 1.4 ]; then
    step "gated block layout, GDS and views" make lp_gds lp_views THREADS="$threads"
    step "gated column netlist, layout, GDS and frozen start" make lp_column lp_column_start THREADS="$threads"
fi
if [ "$release" = 1.4 ]; then
    step "ECO 3 block layout, GDS and views" make eco3_gds eco3_views THREADS="$threads"
    step "ECO 3 column netlist, layout, GDS and frozen start" make eco3_column eco3_column_start THREADS="$threads"
fi

# ----------------------------------------------------------------------------
# Sign-off command: the block first, since the column reads its block's run
# ----------------------------------------------------------------------------

step "sign-off $block" signoff_level "$block"
step "sign-off $column" signoff_level "$column"

# ----------------------------------------------------------------------------
# Own checks of the release
# ----------------------------------------------------------------------------

case $release in
    1.0)
        step "clock trees, cells, views, flat timing, scan shift" make checks
        step "feedthrough report" make column_feedthrough
        step "four-state check after reset" make -C tests/xcheck
        ;;
    1.1)
        step "ECO runs against the frozen and the ECO RTL" make eco_counterexamples
        step "ECO floorplan and scan chains" make eco_floorplan_check
        step "ECO clock trees, cells, views, flat timing, scan shift" make eco_checks
        step "ECO feedthrough report" make eco_column_feedthrough
        step "ECO four-state check after reset" make eco_xcheck
        step "ECO reset to response path" make eco_reset_path
        ;;
    1.2)
        # The RTL is ECO 1's, so its runs and four-state check are ECO 1's
        step "ECO runs against the frozen and the ECO RTL" make eco_counterexamples
        step "four-state check after reset" make eco_xcheck
        step "ECO 2 floorplan and scan chains" make eco2_floorplan_check
        step "ECO 2 clock trees, cells, views, flat timing, scan shift" make eco2_checks
        step "ECO 2 feedthrough report" make eco2_column_feedthrough
        step "ECO 2 reset to response path" make eco2_reset_path
        step "ECO 2 memory paths against release 1.1" make eco2_memory_paths
        step "ECO 2 abstract against release 1.1" make eco2_lef_check
        step "ECO 2 timing views against release 1.1 (report)" make eco2_view_changes
        ;;
    1.3)
        step "ECO runs against the frozen and the ECO RTL" make eco_counterexamples
        step "four-state check after reset" make lp_xcheck
        step "floorplan and scan chains" make lp_floorplan_check
        step "clock trees, cells, views, flat timing, scan shift" make lp_checks
        step "feedthrough report" make lp_column_feedthrough
        step "reset to response path" make lp_reset_path
        step "memory paths against release 1.2" make lp_memory_paths
        step "enable paths of the memory clock gates" make lp_gate_paths
        step "routed netlist against the gated RTL" make lp_equivalence
        step "abstract against release 1.2" make lp_lef_check
        step "timing views against release 1.2 (report)" make lp_view_changes
        step "power by unit, kind and clock gate" make lp_power
        ;;
    1.4)
        step "ECO runs against the frozen and the ECO RTL" make eco_counterexamples
        step "ECO 3 runs against release 1.3's and the ECO 3 RTL" make eco3_counterexamples
        step "four-state check after reset" make eco3_xcheck
        step "floorplan and scan chains" make eco3_floorplan_check
        step "clock trees, cells, views, flat timing, scan shift" make eco3_checks
        step "feedthrough report" make eco3_column_feedthrough
        step "hresetn to response path" make eco3_reset_path
        step "rst_n to job_ready and res_valid" make eco3_reset_output_path
        step "memory paths against release 1.3" make eco3_memory_paths
        step "enable paths of the memory clock gates" make eco3_gate_paths
        step "routed netlist against the ECO 3 RTL" make eco3_equivalence
        step "abstract against release 1.3" make eco3_lef_check
        step "timing views against release 1.3 (report)" make eco3_view_changes
        step "power by unit, kind and clock gate" make eco3_power
        ;;
esac

echo "=== summary, release $release"
printf '%s\n' "${results[@]}"
exit $failed
