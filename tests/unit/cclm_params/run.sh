#!/bin/sh
# ============================================================================
# run.sh : build and run the cclm_params unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/cclm/unit}
seed=${SEED:-1}
repeats=${REPEATS:-1}
rtl=${RTL_DIR:-$root/rtl}
clock_gate=${CLOCK_GATE:-$rtl/clock_gate.sv}

mkdir -p "$work"
python3 "$root/tests/unit/cclm_params/gen_vectors.py" "$work/vectors" --seed "$seed" --repeats "$repeats"

verilator --binary --timing --timescale 1ns/1ps -j 2 --assert --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module cclm_params_tb --Mdir "$work/obj" -o cclm_params_tb \
    "$rtl/tumut_pkg.sv" \
    "$root/sim/cells/ICGx1_ASAP7_75t_R.sv" \
    "$clock_gate" \
    "$rtl/mean_divider.sv" \
    "$rtl/slope_divider.sv" \
    "$rtl/cclm_params.sv" \
    "$root/tests/unit/cclm_params/cclm_params_tb.sv" > "$work/build.log" 2>&1

"$work/obj/cclm_params_tb" +vectors="$work/vectors" +verilator+rand+reset+2 +verilator+seed+"$seed" +verilator+error+limit+20
