#!/bin/sh
# ============================================================================
# run.sh : build the copy reset probe on ECO 1, sweep, count
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

src=${PROBE_SOURCES:-build/eco1}
out=build/copy_reset_probe${PROBE_SOURCES:+_$(basename $PROBE_SOURCES)}
probe=tests/copy_reset_probe
phases=$(seq -f %.1f 0 0.1 0.9)
mkdir -p $out

for file in $src/rtl/files.f $src/tb/tumut_tb_pkg.sv; do
    [ -f $file ] || { echo "run: $file missing, run make eco_sources (or make lp_sources for build/lp)"; exit 1; }
done

build() {
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
        -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module copy_reset_probe_tb -Mdir $2 \
        $(grep -v '^#' $src/rtl/files.f | sed "s#^rtl/#$1/#") \
        $src/sim/macros/*.sv $src/sim/cells/*.sv \
        $src/tb/tumut_tb_pkg.sv $probe/copy_reset_probe_tb.sv > $2.log 2>&1 ||
        { tail -20 $2.log; exit 1; }
}

sources="the sources in $src, sha1 $(cat $(grep -v '^#' $src/rtl/files.f | sed "s#^rtl/#$src/rtl/#") \
    $src/sim/macros/*.sv $src/sim/cells/*.sv $src/tb/tumut_tb_pkg.sv | sha1sum | cut -c1-12)"

# ----------------------------------------------------------------------------
# Broken copies of the RTL, each of which the probe must fail
# ----------------------------------------------------------------------------

if [ "${1:-}" = mutants ]; then
    report=$out/mutants.txt
    echo "# written by $probe/run.sh mutants (summary.py) on $sources, each patched as named" > $report
    for mutant in copy_follows_reset take_from_first_stage take_needs_active defaults_not_resent; do
        rtl=$out/mutant_$mutant/rtl
        rm -rf $out/mutant_$mutant
        mkdir -p $rtl $out/mutant_$mutant/runs
        cp $src/rtl/*.sv $rtl/
        case $mutant in
            copy_follows_reset)
                sed -i '/if (!rst_n_sync) begin/{N;s/if (!rst_n_sync) begin\(\n      config_copy  <= CONFIG_DEFAULT;\)/if (!rst_n_sync || fabric_reset_in_clk) begin\1/}' \
                    $rtl/ahb_regs.sv ;;
            take_from_first_stage)
                sed -i 's/assign config_take = config_request_clk & ~config_ack;/assign config_take = u_config_request_sync.first_stage \& ~config_ack;/' \
                    $rtl/ahb_regs.sv ;;
            take_needs_active)
                sed -i 's/assign config_take = config_request_clk & ~config_ack;/assign config_take = config_request_clk \& ~config_ack \& crossing_active_clk;/' \
                    $rtl/ahb_regs.sv ;;
            defaults_not_resent)
                sed -i "/if (!crossing_active_hclk) begin/{N;s/\(\n      config_send <= \)1'b1;/\1compute_reset_in_hclk;/}" \
                    $rtl/ahb_regs.sv ;;
        esac
        if diff -q -r $src/rtl $rtl > /dev/null; then
            echo "run: patch $mutant did not apply"
            exit 1
        fi

        build $rtl $out/mutant_$mutant/obj
        $out/mutant_$mutant/obj/Vcopy_reset_probe_tb +clk_phase_ns=0.3 +offset_step=3 \
            > $out/mutant_$mutant/runs/phase_0.3.log 2>&1 || true
        status=0
        python3 $probe/summary.py --mutant $out/mutant_$mutant/runs 0.3 \
            > $out/mutant_$mutant/summary.txt || status=$?
        {
            echo
            echo "== $mutant: $(diff $src/rtl/ahb_regs.sv $rtl/ahb_regs.sv | grep '^>' | sed 's/^> *//')"
            cat $out/mutant_$mutant/summary.txt
        } >> $report
        if [ $status -ne 1 ]; then
            cat $report
            echo "run: mutant $mutant ended with summary status $status, not 1 (trials failing)"
            exit 1
        fi
    done
    cat $report
    exit 0
fi

# ----------------------------------------------------------------------------
# ECO 1 RTL, ten clk phases 0.1 ns apart, four at a time
# ----------------------------------------------------------------------------

build $src/rtl $out/obj

rm -rf $out/runs
mkdir -p $out/runs
for phase in $phases; do
    echo $phase
done | xargs -P 4 -I PHASE sh -c \
    "$out/obj/Vcopy_reset_probe_tb +clk_phase_ns=PHASE > $out/runs/phase_PHASE.log 2>&1 || true"

status=0
python3 $probe/summary.py $out/runs $phases > $out/summary.body || status=$?
{
    echo "# written by ${PROBE_SOURCES:+PROBE_SOURCES=$PROBE_SOURCES }$probe/run.sh (summary.py) on $sources"
    cat $out/summary.body
} > $out/summary.txt
rm -f $out/summary.body
cat $out/summary.txt
exit $status
