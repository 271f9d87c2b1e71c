#!/usr/bin/env bash
# ============================================================================
# ci.sh : sign-off groups, placement, layout checks and equivalence
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

BLOCK=tumut_cmd
COLUMN=tumut_column
# Eight threads where the runner has them: the current block's coverage and
# mutants take 540 s at eight and 1,110 s at four
cores=$(nproc)
THREADS=${THREADS:-$((cores < 8 ? cores : 8))}
BUILD=build/ci/$BLOCK
SIGNOFF_OUT=build/signoff_ci

# Current release, the suffix of its configurations, make targets and folders
RELEASE=eco3

# Sign-off groups run from the sources. The current release's block, the
# design under change, carries coverage and mutants as well. The blocks of
# releases 1.0 and 1.1 and every column run the bench alone.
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
        timings+=("$(printf '%-30s %5d s  FAIL' "$name" $((SECONDS - start)))")
        printf '%s\n' "${timings[@]}"
        echo "$passed passed, 1 failed"
        exit 1
    fi
    timings+=("$(printf '%-30s %5d s' "$name" $((SECONDS - start)))")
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

# Every committed document parses with no docutils warning, with the system
# Python that .ci/run gives docutils
step "documents" "${DOC_PYTHON:-/usr/bin/python3}" scripts/check_docs.py

step "signoff $BLOCK" signoff run signoff/$BLOCK.toml --only "$SIGNOFF_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/$BLOCK
step "signoff $COLUMN" signoff run signoff/$COLUMN.toml --only "$COLUMN_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/$COLUMN

# The ECO's patched copy of the sources, its bench and its synthesis
step "ECO sources" make eco_sources
step "signoff ${BLOCK}_eco1" signoff run signoff/${BLOCK}_eco1.toml --only "$SIGNOFF_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_eco1
step "ECO counterexamples" make eco_counterexamples
step "ECO synthesis" make THREADS="$THREADS" eco_synth
step "signoff ECO early" signoff run signoff/${BLOCK}_eco1.toml --early build/${BLOCK}_eco1/synth.v -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_eco1.early

# The current release's copy of the sources, its block and its column
step "$RELEASE sources" make ${RELEASE}_sources
step "signoff ${BLOCK}_$RELEASE" signoff run signoff/${BLOCK}_$RELEASE.toml --only "$ECO_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_$RELEASE
step "signoff ${COLUMN}_$RELEASE" signoff run signoff/${COLUMN}_$RELEASE.toml --only "$COLUMN_GROUPS" -j "$THREADS" \
    --out $SIGNOFF_OUT/${COLUMN}_$RELEASE
step "$RELEASE synthesis" make THREADS="$THREADS" ${RELEASE}_synth
step "signoff $RELEASE early" signoff run signoff/${BLOCK}_$RELEASE.toml --early build/${BLOCK}_$RELEASE/synth.v -j "$THREADS" \
    --out $SIGNOFF_OUT/${BLOCK}_$RELEASE.early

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
# Columns, early, on their synthesized netlists and views of the placed block
# ----------------------------------------------------------------------------

step "placed block views" make BUILD="$BUILD" THREADS="$THREADS" placed_views
step "column netlist" make THREADS="$THREADS" column_synth
step "signoff column early" signoff run signoff/$COLUMN.toml --early build/$COLUMN/synth.v \
    -D block_views="$BUILD" -j "$THREADS" --out $SIGNOFF_OUT/$COLUMN.early

# The current release is an ECO of a routed block, and CI places only
# release 1.0's RTL. Its column's early checks therefore read the views of
# release 1.0's placed block, whose ports and pins are the same. Paths
# through logic that the ECOs changed are judged only by the whole run
# (make signoff).
step "$RELEASE column netlist" make THREADS="$THREADS" ${RELEASE}_column_synth
step "signoff $RELEASE column early" signoff run signoff/${COLUMN}_$RELEASE.toml --early build/${COLUMN}_$RELEASE/synth.v \
    -D block_views="$BUILD" -j "$THREADS" --out $SIGNOFF_OUT/${COLUMN}_$RELEASE.early

printf '%s\n' "${timings[@]}"
echo "$passed passed, 0 failed"
