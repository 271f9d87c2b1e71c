#!/bin/sh
# ============================================================================
# run_fabric.sh : build the hresetn pulse probe, sweep, count
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

out=build/reset_probe_fabric
mkdir -p $out

build() {
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
        -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module fabric_probe_tb -Mdir $2 \
        $1 sim/macros/*.sv sim/cells/*.sv \
        tb/tumut_tb_pkg.sv tests/reset_probe/fabric_probe_tb.sv > $2.log 2>&1 ||
        { tail -20 $2.log; exit 1; }
}

# ----------------------------------------------------------------------------
# Broken copies of the RTL, each of which the probe must fail
# ----------------------------------------------------------------------------

if [ "${1:-}" = mutants ]; then
    : > $out/mutants.txt
    for mutant in response_no_reset copy_follows_reset sync_no_async; do
        rtl=$out/mutant_$mutant/rtl
        rm -rf $out/mutant_$mutant
        mkdir -p $rtl
        cp rtl/*.sv $rtl/
        case $mutant in
            response_no_reset)
                sed -i 's/refused      <= fabric_reset | (hsize/refused      <= (hsize/' \
                    $rtl/ahb_response.sv ;;
            copy_follows_reset)
                sed -i '/if (!rst_n_sync) begin/{N;s/if (!rst_n_sync) begin\(\n      config_copy  <= CONFIG_DEFAULT;\)/if (!rst_n_sync || fabric_reset_in_clk) begin\1/}' \
                    $rtl/ahb_regs.sv ;;
            sync_no_async)
                sed -i 's/always_ff @(posedge clk or negedge async_rst_n)/always_ff @(posedge clk)/' \
                    $rtl/reset_sync.sv ;;
        esac
        if diff -q -r rtl $rtl > /dev/null; then
            echo "run_fabric: patch $mutant did not apply"
            exit 1
        fi

        files=$(grep -v '^#' rtl/files.f | sed "s#^rtl/#$rtl/#")
        build "$files" $out/mutant_$mutant/obj
        $out/mutant_$mutant/obj/Vfabric_probe_tb +clk_phase_ns=0.35 +offset_step=7 \
            > $out/mutant_$mutant/run.log 2>&1
        fails=$(grep -c 'verdict=FAIL' $out/mutant_$mutant/run.log || true)
        {
            echo "$mutant: $(grep -c '^TRIAL' $out/mutant_$mutant/run.log) trials, $fails fail"
            grep -o 'verdict=FAIL .*' $out/mutant_$mutant/run.log | cut -d' ' -f2 | tr ',' '\n' |
                sed 's/_[0-9a-f]\{8\}_not_[0-9a-f]\{8\}//; s/_[0-9a-f]\{8\}//g; s/_tag_[0-9]*//; s/_-\?[0-9]*$//' | sort | uniq -c | sort -rn | head -6
        } >> $out/mutants.txt
        if [ "$fails" -eq 0 ]; then
            cat $out/mutants.txt
            echo "run_fabric: mutant $mutant passed the probe"
            exit 1
        fi
    done
    cat $out/mutants.txt
    exit 0
fi

# ----------------------------------------------------------------------------
# Frozen RTL, twenty clk phases 0.05 ns apart, four at a time
# ----------------------------------------------------------------------------

build "$(grep -v '^#' rtl/files.f)" $out/obj

rm -rf $out/runs
mkdir -p $out/runs
for phase in $(seq -f %.2f 0 0.05 0.95); do
    echo $phase
done | xargs -P 4 -I PHASE sh -c \
    "$out/obj/Vfabric_probe_tb +clk_phase_ns=PHASE > $out/runs/phase_PHASE.log 2>&1"

python3 tests/reset_probe/summary_fabric.py $out/runs/phase_*.log > $out/summary.txt
cat $out/summary.txt
