#!/usr/bin/env bash
# ============================================================================
# equivalence.sh : eqcheck of a placed netlist against the RTL
# ============================================================================
# Arguments: top, file list, SDC, netlist, work folder, threads

set -euo pipefail

top=$1
file_list=$2
sdc_file=$3
netlist=$4
work=$5
threads=${6:-4}

library=$FLOW_HOME/platforms/asap7/lib/NLDM
budget_s=900

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its own folder, so
# it runs in the real folder and reads its inputs from in/ below it
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
work=$(realpath "$work")
sources=$(grep -v '^#' "$file_list")

libraries=()
for vt in LVT RVT; do
    libraries+=("$library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
    libraries+=("$library/$macro.lib")
done

# ----------------------------------------------------------------------------
# Stages of the synthesis, as hints
# ----------------------------------------------------------------------------

# Same inputs give the same netlist, so this run's stages fit the netlist
# that was placed
gatesyn tools/equivalence_synth.tcl "$work/in/stages" "$top" "$file_list" "$sdc_file" \
    "$work/synth.v" "$work/reports" "$threads" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; exit 1; }

# ----------------------------------------------------------------------------
# Reference and netlist, both without the scan outputs
# ----------------------------------------------------------------------------

# The RTL ties scan_out low, while the netlist drives it from the chains
reference_libraries=()
for file in "${libraries[@]}"; do
    reference_libraries+=(--lib "$file")
done
gatesyn ref --top "$top" "${reference_libraries[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/$top.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header, end, body = text.partition(");")
module, ports = header.split("(", 1)
kept = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
body, count = re.subn(r"^ output \[7:0\] scan_out;$", " wire [7:0] scan_out;", body, flags=re.M)
if count != 1 or len(kept) == len(ports.split(",")):
    sys.exit("equivalence: scan_out not found in " + sys.argv[1])
open(sys.argv[2], "w").write(module + "(" + ",\n    ".join(kept) + end + body)
PYTHON

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# Several clocks need control_rule off, so glitches and crossings stay
# unchecked here. The RTL leaves a few reads past an array's end as x,
# hence golden_x dont_care.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/$top.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files:"
    printf "  - '%s'\n" "${libraries[@]}"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: [clk, hclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: [in/stages]"
    echo "threads: $threads"
    echo "budget_wall_s: $budget_s"
    echo "report_json: out/report.json"
    echo "log_file: out/eqcheck.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof: 2 is no answer, and may hide a real difference
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out || tail -20 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (eqcheck exit $status), see $work/eqcheck.out"
    exit 1
fi
echo "equivalence: PASS"
