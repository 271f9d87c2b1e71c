#!/bin/sh
# ============================================================================
# run.sh : build the reset pulse probe, sweep the clk phase, count
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

out=build/reset_probe
mkdir -p $out/runs

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module reset_probe_tb -Mdir $out/obj \
    $(grep -v '^#' rtl/files.f) sim/macros/*.sv sim/cells/*.sv \
    tb/tumut_tb_pkg.sv tests/reset_probe/reset_probe_tb.sv > $out/build.log 2>&1

# Two phases at a time
bench=$out/obj/Vreset_probe_tb
for pair in "0.0 0.1" "0.2 0.3" "0.4 0.5" "0.6 0.7" "0.8 0.9"; do
    set -- $pair
    $bench +clk_phase_ns=$1 > $out/runs/phase_$1.log 2>&1 &
    first=$!
    $bench +clk_phase_ns=$2 > $out/runs/phase_$2.log 2>&1
    wait $first
done

python3 tests/reset_probe/summary.py $out/runs/phase_*.log > $out/summary.txt
cat $out/summary.txt
