#!/bin/sh
# ============================================================================
# run.sh : build and run the job_input unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/input/unit}
seeds=${SEEDS:-"1 2 3"}
bench=$root/tests/unit/job_input

mkdir -p "$work"
verilator --binary --timing -j 2 --assert --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module job_input_tb --Mdir "$work/obj" -o job_input_tb \
    "$root/rtl/tumut_pkg.sv" \
    "$root/sim/macros/fakeram7_128x64.sv" \
    "$root/rtl/sram_128x64.sv" \
    "$root/rtl/luma_downsampler.sv" \
    "$root/rtl/job_input.sv" \
    "$bench/job_input_tb.sv" > "$work/build.log"

# Stalled source, full-rate source, and slow engine grants
status=0
for seed in $seeds; do
    for mode in stalled full slow; do
        case $mode in
            stalled) options="+valid_percent=70 +allow_percent=60 +luma_delay_max=30" ;;
            full)    options="+valid_percent=100 +allow_percent=100 +luma_delay_max=0" ;;
            slow)    options="+valid_percent=90 +allow_percent=5 +luma_delay_max=200" ;;
        esac
        run=$work/seed$seed-$mode
        mkdir -p "$run"
        python3 "$bench/job_input_bench.py" generate "$run" --seed "$seed"
        echo "seed $seed, $mode source"
        if "$work/obj/job_input_tb" +stimulus="$run/stimulus.txt" +log="$run/events.log" $options \
                +verilator+rand+reset+2 +verilator+seed+"$seed" > "$run/sim.log" 2>&1; then
            python3 "$bench/job_input_bench.py" check "$run" "$run/events.log" || status=1
        else
            tail -5 "$run/sim.log"
            status=1
        fi
    done
done
exit $status
