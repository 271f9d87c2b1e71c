#!/bin/sh
# ============================================================================
# run.sh : trace the workload run, summarize unit idle shares
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

# Arguments
if [ $# -eq 0 ]; then
    activity=build/signoff/tumut_cmd_eco2/activity/activity.tcl
else
    activity=${3:-}
fi
files=${1:-build/eco1/rtl/files.f}
netlist=${2:-build/tumut_cmd_eco1/synth.v}

fail() {
    echo "FAIL power_probe: $*"
    exit 1
}

# Inputs
[ -f "$files" ] || fail "no file list $files (make eco_sources writes build/eco1)"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$activity" ] || [ -f "$activity" ] || fail "no activity file $activity"

# The file list names rtl/... below the root of its copy
root=$(dirname "$(dirname "$files")")
sources=$(sed -n "s|^rtl/|$root/rtl/|p" "$files")
[ -n "$sources" ] || fail "no rtl/ entries in $files"
for source in $sources "$root/tb/tumut_tb_pkg.sv" "$root/tb/tumut_cmd_tb.sv" \
        "$root/tests/cases/workload/stimulus.txt"; do
    [ -f "$source" ] || fail "no file $source"
done

out=build/power_probe
rm -rf $out/obj $out/workload.vcd $out/workload.log $out/summary.txt
mkdir -p $out

# Build
verilator --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --trace-max-array 64 --trace-max-width 4096 \
    --top-module power_probe_tb -Mdir $out/obj \
    $sources "$root"/sim/macros/*.sv "$root"/sim/cells/*.sv \
    "$root/tb/tumut_tb_pkg.sv" "$root/tb/tumut_cmd_tb.sv" tests/power_probe/power_probe_tb.sv \
    > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "build, see $out/build.log"; }

# Workload, from the root of the copy, whose tests/cases the bench reads
bench=$PWD/$out/obj/Vpower_probe_tb
trace=$PWD/$out/workload.vcd
(cd "$root" && "$bench" +test=workload +period_ns=1.0 +trace="$trace") > $out/workload.log 2>&1 \
    || { tail -20 $out/workload.log; fail "workload run, see $out/workload.log"; }

# Summary
set -- --netlist "$netlist" --trace $out/workload.vcd --log $out/workload.log
[ -z "$activity" ] || set -- "$@" --activity "$activity"
status=0
python3 tests/power_probe/summary.py "$@" \
    --generator "tests/power_probe/run.sh (tests/power_probe/summary.py) on $files and $netlist" \
    > $out/summary.txt || status=$?
cat $out/summary.txt
exit $status
