#!/bin/sh
# ============================================================================
# drc_screen.sh : the windows that sampled DRC seeds draw, before their deck
# ============================================================================
# Usage: scripts/drc_screen.sh LEVEL SEED...
#
# Starts the sign-off drc check alone for each seed on one thread, lets it
# cut its window files, stops it before the deck judges any of them, and
# appends one line to build/drc_screen/LEVEL.squares: the seed, then the
# grid squares of its windows. A seed stopped so judges nothing and counts
# for no coverage; it only says which windows a whole run of it would judge,
# so that further whole runs (make drc_seeds) go to seeds that draw windows
# not judged yet. The command's draw itself is left as it is.
#
# Fails if a run ends before it has cut its windows, or if its window files
# can't be placed on the grid.

set -eu
level=$1
shift
out=build/drc_screen
mkdir -p "$out"
case $level in
    tumut_cmd)    definition=build/tumut_cmd/final.def ;;
    tumut_cmd_eco3) definition=build/tumut_cmd_eco3/final.def ;;
    tumut_column) definition="build/tumut_column/final.def --block-def build/tumut_cmd/final.def" ;;
    *) echo "drc_screen: FAIL, unknown level $level" >&2; exit 1 ;;
esac
lefs=$(ls "$FLOW_HOME"/platforms/asap7/lef/fakeram_256x128.lef "$FLOW_HOME"/platforms/asap7/lef/fakeram_256x64.lef \
          "$FLOW_HOME"/platforms/asap7/lef/fakeram7_128x64.lef)

if [ ! -s "$out/$level.squares" ]; then
    echo "# Windows that each seed of the drc check of $level cuts, written by scripts/drc_screen.sh:" \
         "the seed, then the grid squares (column,line) of its windows, counted from 0 at the south-west" \
         > "$out/$level.squares"
fi

for seed in "$@"; do
    folder=$out/${level}_seed$seed
    rm -rf "$folder"
    setsid signoff run "signoff/$level.toml" --only drc --seed "$seed" -j 1 --out "$folder" \
        > "$folder.log" 2>&1 &
    run=$!
    # The deck starts on the first window once all are cut
    while kill -0 "$run" 2>/dev/null && ! ls "$folder"/drc/window*.log.cmd > /dev/null 2>&1; do
        sleep 2
    done
    if ! kill -0 "$run" 2>/dev/null; then
        echo "drc_screen: FAIL, seed $seed ended before its windows were cut (see $folder.log)" >&2
        exit 1
    fi
    # The run and its tools, each in a process group of its own, share the
    # session that setsid gave it
    pkill -KILL -s "$run" 2>/dev/null || true
    wait "$run" 2>/dev/null || true
    rm -f "$folder"/drc/window*.log*
    # shellcheck disable=SC2086
    line=$(${PYTHON_EXE:-python3} scripts/drc_coverage.py $definition "$folder" --cut-only --lef $lefs)
    echo "$seed ${line#* }" >> "$out/$level.squares"
    rm -rf "$folder"
    echo "drc_screen: seed $seed cut $(echo "${line#* }" | wc -w) windows"
done
