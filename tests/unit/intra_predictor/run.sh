#!/bin/sh
# ============================================================================
# run.sh : build and run the intra_predictor unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/predictor/unit}
seed=${SEED:-1}
repeats=${REPEATS:-2}
rtl=${RTL_DIR:-$root/rtl}
clock_gate=${CLOCK_GATE:-$rtl/clock_gate.sv}

mkdir -p "$work"
python3 "$root/tests/unit/intra_predictor/gen_vectors.py" "$work/vectors" --seed "$seed" --repeats "$repeats" \
    ${CORRUPT:+--corrupt "$CORRUPT"}

verilator --binary --timing --timescale 1ns/1ps -j 2 --assert --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module intra_predictor_tb --Mdir "$work/obj" -o intra_predictor_tb \
    "$rtl/tumut_pkg.sv" \
    "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" \
    "$clock_gate" \
    "$rtl/reference_file.sv" \
    "$rtl/window_shifter.sv" \
    "$rtl/prediction_lane.sv" \
    "$rtl/linear_model_lane.sv" \
    "$rtl/intra_predictor.sv" \
    "$root/tests/unit/intra_predictor/intra_predictor_tb.sv" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; exit 1; }

"$work/obj/intra_predictor_tb" +vectors="$work/vectors" +verilator+rand+reset+2 +verilator+seed+"$seed"
