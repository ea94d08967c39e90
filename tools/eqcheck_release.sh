#!/bin/bash
set -euo pipefail

unit=$1
work=$2
parameters=${3//,/ }
threads=$4
shift 4
golden_files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  golden_files+=("$(realpath "$1")")
  shift
done
if [ $# -lt 2 ]; then
  echo "eqcheck_release.sh: usage: UNIT WORK PARAMETERS THREADS GOLDEN_FILES.. -- CANDIDATE_FILES.." >&2
  exit 5
fi
shift
candidate_files=()
for file in "$@"; do
  candidate_files+=("$(realpath "$file")")
done
gates_script=$(realpath "$(dirname "$0")/rtl_gates.tcl")

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder. It runs in the resolved folder, and its inputs
# lie in folders below.
mkdir -p "$work"
cd -P "$work"
rm -rf inputs
mkdir -p inputs/golden inputs/candidate
rm -f ./*.yaml ./*.json ./*.log result.txt

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
coef_table=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
resid_table=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

if [ "$parameters" = "-" ]; then
  parameters=""
fi
parameter_options=()
for parameter in $parameters; do
  parameter_options+=(-G "$parameter")
done

# REFERENCES AND GATES
# eqcheck reads no word-level cells in a candidate, so each release is also written as generic gates. Each side's
# gates are proved against its own reference below, and the two sides are compared as gates, where the register
# names of both releases pair.
write_side() {
  local side=$1
  shift
  ${GATESYN:-gatesyn} ref --top "$unit" --threads "$threads" --lib "$cells" --lib "$coef_table" --lib "$resid_table" \
    "${parameter_options[@]}" --findings "inputs/$side/findings.txt" -o "inputs/$side/reference.v" "$@" \
    > "inputs/$side/reference.log" 2>&1 || { tail -n 20 "inputs/$side/reference.log"; exit 5; }
  ${GATESYN:-gatesyn} "$gates_script" "$unit" "$parameters" "$threads" "inputs/$side/rtl.gates.v" "$@" \
    > "inputs/$side/gates.log" 2>&1 || { tail -n 20 "inputs/$side/gates.log"; exit 5; }
  ${GATESYN:-gatesyn} ports --top "$unit" "$@" 2> /dev/null \
    | python3 -c 'import json, sys; print(*json.load(sys.stdin)["modules"][sys.argv[1]]["ports"])' "$unit" \
    > "inputs/$side/ports.txt" || { echo "eqcheck_release.sh: no ports read for $unit ($side)" >&2; exit 5; }
}

write_side golden "${golden_files[@]}"
write_side candidate "${candidate_files[@]}"

has_port() {
  grep -qw -- "$2" "inputs/$1/ports.txt"
}

# SCAN ENABLE OF THE GOLDEN
# Release 2.1 gives the units a scan_en input for the test enable of their gates. The golden's gates get it as an
# input that nothing reads, so that the ports match.
cp inputs/golden/rtl.gates.v inputs/golden/compared.gates.v
if has_port candidate scan_en && ! has_port golden scan_en; then
  sed -z -i -E \
    -e "s/(module $unit\()/\1scan_en, /" \
    -e "s/(module $unit\([^;]*;\n)/\1  input scan_en;\n/" \
    inputs/golden/compared.gates.v
  if ! grep -Eq "^module $unit\(scan_en, " inputs/golden/compared.gates.v \
    || ! grep -Eq '^  input scan_en;$' inputs/golden/compared.gates.v; then
    echo "eqcheck_release.sh: could not add scan_en to the golden gates of $unit" >&2
    exit 5
  fi
fi

# JOBS
# Units that hold scan_en or test_mode are proved in functional mode, with both at 0. The control rule is off in
# every job: it does not take a gate whose enable reads the asynchronous reset as an enable, and release 2.1 opens
# the gate of every group that has a reset while the reset is on.
budget=1200
clocks=""
for clock in clk ring_clk; do
  if has_port candidate $clock; then
    clocks="$clocks${clocks:+, }'$clock'"
  fi
done

write_job() {
  local job=$1 golden=$2 candidate=$3 constants_side=$4 coarse=$5 report=$6 log=$7
  local constants=""
  for held in scan_en test_mode; do
    if has_port "$constants_side" $held; then
      constants="$constants${constants:+, }$held: 0"
    fi
  done
  cat > "$job" <<JOB
input_paths:
  - $golden
  - $candidate
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: ['$cells', '$coef_table', '$resid_table']
registers: paired
golden_x: free
coarse_cells: $coarse
fine_cells: both
clock_gates: as_enables
clock: [$clocks]
control_rule: off
constants: {$constants}
threads: $threads
budget_wall_s: $budget
max_reported_differences: 100000
report_json: '$report'
log_file: '$log'
JOB
}

for side in golden candidate; do
  write_job "tie_$side.yaml" "['inputs/$side/reference.v', 'inputs/$side/reference.v.boxes']" \
    "['inputs/$side/rtl.gates.v']" $side true "tie_$side.json" "tie_$side.log"
done
write_job job.yaml "['inputs/golden/compared.gates.v']" "['inputs/candidate/rtl.gates.v']" candidate false report.json \
  eqcheck.log

# PROOFS
run_job() {
  local code=0
  ${EQCHECK:-eqcheck} --config "$1" > /dev/null 2>&1 || code=$?
  echo $code
}

tie_golden=$(run_job tie_golden.yaml)
tie_candidate=$(run_job tie_candidate.yaml)
code=$(run_job job.yaml)

# RESULT
# Register names are taken from the candidate's side of each failing point, since the checker pairs by behaviour
# where a register has no partner and may then match bits of different words.
python3 - "$unit" "$code" "$tie_golden" "$tie_candidate" <<'SUMMARY'
import collections
import json
import os
import re
import sys

unit, code, tie_golden, tie_candidate = sys.argv[1:5]

def load(path):
    if os.path.exists(path):
        with open(path) as file:
            return json.load(file)
    return {}

report = load("report.json")
diagnosis = report.get("diagnosis") or {}
stores = (report.get("counted") or {}).get("stores") or [0, 0]

# The checker counts the latches of clock gates among the stores.
def gate_count(side):
    with open(f"inputs/{side}/rtl.gates.v") as gates:
        return sum(1 for text in gates if text.lstrip().startswith("sg13g2_slgcp_1 "))

gates = [gate_count("golden"), gate_count("candidate")]
flops = [stores[0] - gates[0], stores[1] - gates[1]] if any(stores) else [0, 0]

def word(point):
    name = re.sub(r"\$_[A-Z0-9_]*$", "", point[:-len(":data")])
    return re.sub(r"\[\d+\]$", "", name)

registers = collections.defaultdict(set)
points = collections.defaultdict(set)
for point in diagnosis.get("failing", []):
    candidate = point["candidate"]
    if candidate.endswith(":data"):
        registers[word(candidate)].add(candidate)
    else:
        points[re.sub(r"\[\d+\]$", "", candidate)].add(candidate)

without_partner = collections.defaultdict(set)
for register in diagnosis.get("unmatched", []):
    if register["cause"].startswith("gate"):
        continue
    name = re.sub(r"\[\d+\]$", "", re.sub(r"\$_[A-Z0-9_]*$", "", register["register"]))
    if register["design"] == "golden":
        name = "golden:" + name
    without_partner[name].add(register["register"])

names = sorted(set(registers) | set(without_partner) | {"point:" + name for name in points})

def grouped(words):
    counts = collections.Counter()
    for name, members in words.items():
        counts[re.sub(r"\[\d+\]\.", "[*].", name)] += len(members)
    return ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))

differ = grouped(registers) or "none"
if points:
    differ += "; points " + grouped(points)
if without_partner:
    differ += "; no partner " + grouped(without_partner)

listed = len(diagnosis.get("failing", []))
found = diagnosis.get("failing_found", listed)
line = (f"{unit:<17} exit {code}  {report.get('verdict', 'NO-REPORT'):<15} "
        f"registers {flops[0]}/{flops[1]}  differ: {differ}")
if listed < found:
    line += f" (listed {listed} of {found} failing points)"
if tie_golden != "0" or tie_candidate != "0":
    line += f"  ties {tie_golden}/{tie_candidate}"
if int(code) >= 2 and report.get("why"):
    line += f"  why: {report['why']}"

with open("result.txt", "w") as result:
    result.write(f"exit {code}\n")
    result.write(f"ties {tie_golden} {tie_candidate}\n")
    result.write(f"undecided {diagnosis.get('undecided', 0)}\n")
    result.write(f"names {' '.join(names)}\n")
    result.write(f"line {line}\n")
SUMMARY

# A pass stands only on gates that are proved equal to their references.
for tie in "$tie_golden" "$tie_candidate"; do
  if [ "$code" -eq 0 ] && [ "$tie" -ne 0 ]; then
    code=$tie
  fi
done
exit "$code"
