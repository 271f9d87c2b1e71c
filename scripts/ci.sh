#!/usr/bin/env bash
# ============================================================================
# ci.sh : sign-off groups, placement, layout checks and equivalence
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BLOCK=tumut_cmd
THREADS=${THREADS:-4}
BUILD=build/ci/$BLOCK
SIGNOFF_OUT=build/signoff_ci

# Sign-off groups run from the sources. The ECO blocks, the designs under
# change, carry coverage and mutants as well. Release 1.0's RTL is frozen,
# so its block and column run the bench alone.
SIGNOFF_GROUPS=${SIGNOFF_GROUPS:-lock,design,bench}
ECO_GROUPS=${ECO_GROUPS:-lock,design,bench,coverage,mutants}
COLUMN_GROUPS=${COLUMN_GROUPS:-lock,design,bench}

passed=0
timings=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if ! "$@"; then
        timings+=("$(printf '%-22s %5d s  FAIL' "$name" $((SECONDS - start)))")
        printf '%s\n' "${timings[@]}"
        echo "$passed passed, 1 failed"
        exit 1
    fi
    timings+=("$(printf '%-22s %5d s' "$name" $((SECONDS - start)))")
    passed=$((passed + 1))
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Every sign-off configuration and limits file reads, those of the releases
# that CI builds no layout for among them
validate_configurations() {
    local file status=0
    for file in signoff/*.toml; do
        signoff validate "$file" > /dev/null || { echo "ci: $file does not validate"; status=1; }
    done
    return $status
}
step "configurations" validate_configurations

step "signoff $BLOCK" signoff run signoff/$BLOCK.toml --only "$SIGNOFF_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/$BLOCK
if [ -f signoff/tumut_column.toml ]; then
    step "signoff tumut_column" signoff run signoff/tumut_column.toml --only "$COLUMN_GROUPS" -j "$THREADS" \
        --out $SIGNOFF_OUT/tumut_column
fi

# The ECO's patched copy of the sources, its bench and its synthesis
step "ECO sources" make eco_sources
step "signoff ${BLOCK}_eco1" signoff run signoff/${BLOCK}_eco1.toml --only "$ECO_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_eco1
step "ECO counterexamples" make eco_counterexamples
step "ECO synthesis" make THREADS="$THREADS" eco_synth
step "signoff ECO early" signoff run signoff/${BLOCK}_eco1.toml --early build/${BLOCK}_eco1/synth.v -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_eco1.early

# The gated memories' copy of the sources, the RTL of the current release
step "gated sources" make lp_sources
step "signoff ${BLOCK}_lp" signoff run signoff/${BLOCK}_lp.toml --only "$ECO_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_lp
step "gated synthesis" make THREADS="$THREADS" lp_synth
step "signoff gated early" signoff run signoff/${BLOCK}_lp.toml --early build/${BLOCK}_lp/synth.v -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_lp.early

# ----------------------------------------------------------------------------
# Layout through placement, in a build folder of its own
# ----------------------------------------------------------------------------

rm -rf "$BUILD"
step "place" make BUILD="$BUILD" THREADS="$THREADS" place
step "floorplan and scan" python3 scripts/check_floorplan.py --def "$BUILD/place.def"
step "equivalence" make BUILD="$BUILD" THREADS="$THREADS" equivalence
step "signoff early" signoff run signoff/$BLOCK.toml --early "$BUILD/place.def" -j "$THREADS" \
    --out $SIGNOFF_OUT/$BLOCK.early

# ----------------------------------------------------------------------------
# Column, early, on its synthesized netlist and views of the placed block
# ----------------------------------------------------------------------------

if [ -f signoff/tumut_column.toml ]; then
    step "placed block views" make BUILD="$BUILD" THREADS="$THREADS" placed_views
    step "column netlist" make THREADS="$THREADS" column_synth
    step "signoff column early" signoff run signoff/tumut_column.toml --early build/tumut_column/synth.v \
        -D block_views="$BUILD" -j "$THREADS" --out $SIGNOFF_OUT/tumut_column.early
fi

printf '%s\n' "${timings[@]}"
echo "$passed passed, 0 failed"
