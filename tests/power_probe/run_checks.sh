#!/bin/sh
# ============================================================================
# run_checks.sh : the summary on broken traces and netlists
# ============================================================================

set -eu
cd "$(dirname "$0")/../.."

out=build/power_probe
checks=$out/checks
netlist=${1:-build/tumut_cmd_eco1/synth.v}
for input in $out/workload.vcd $out/workload.log "$netlist"; do
    [ -f "$input" ] || { echo "FAIL power_probe checks: no $input (run tests/power_probe/run.sh first)"; exit 1; }
done
rm -rf $checks
mkdir -p $checks

# Broken inputs
lines=$(wc -l < $out/workload.vcd)
head -n $((lines / 2)) $out/workload.vcd > $checks/half_lines.vcd
head -c 70000000 $out/workload.vcd > $checks/cut_in_line.vcd
sed '/^  DFF/ s/\\u_cost\./\\u_cost_copy./' "$netlist" > $checks/renamed_cost_flops.v
sed 's/^BENCH PASS/BENCH FAIL/' $out/workload.log > $checks/failed.log

# The mix case on the same bench, against the workload's log
(cd build/eco1 && "$OLDPWD/$out/obj/Vpower_probe_tb" +test=mix +period_ns=1.0 +trace="$OLDPWD/$checks/mix.vcd") \
    > $checks/mix.log 2>&1

# Each must fail
failed=0
expect_fail() {
    name=$1
    shift
    status=0
    python3 tests/power_probe/summary.py "$@" > $checks/$name.txt || status=$?
    if [ $status -eq 0 ]; then
        echo "FAIL $name: the summary passed"
        failed=1
    else
        echo "$name: exit $status, $(grep '^FAIL' $checks/$name.txt | head -1)"
    fi
}
expect_fail half_lines --netlist "$netlist" --trace $checks/half_lines.vcd --log $out/workload.log
expect_fail cut_in_line --netlist "$netlist" --trace $checks/cut_in_line.vcd --log $out/workload.log
expect_fail renamed_cost_flops --netlist $checks/renamed_cost_flops.v --trace $out/workload.vcd --log $out/workload.log
expect_fail failed_log --netlist "$netlist" --trace $out/workload.vcd --log $checks/failed.log
expect_fail mix_trace --netlist "$netlist" --trace $checks/mix.vcd --log $out/workload.log
expect_fail column_netlist --netlist build/tumut_column/synth.v --trace $out/workload.vcd --log $out/workload.log
rm -f $checks/*.vcd $checks/*.v

if [ $failed -eq 0 ]; then echo "PASS power_probe checks"; else echo "FAIL power_probe checks"; fi
exit $failed
