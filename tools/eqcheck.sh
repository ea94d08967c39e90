#!/bin/bash
set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$3
kernel_terms=$4
threads=$5
shift 5
rtl_files=$(realpath "$@")

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder. It runs in the resolved folder, and its inputs
# are copied one level below.
mkdir -p "$work"
cd -P "$work"
rm -rf inputs
mkdir inputs
rm -f job.yaml eqcheck.log report.json

# REFERENCE
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
coef_table=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
resid_table=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
${GATESYN:-gatesyn} ref --top gavdos_lin --threads "$threads" --lib "$cells" --lib "$coef_table" --lib "$resid_table" \
  -G "KERNEL_TERMS=$kernel_terms" --remove-port scan_out \
  --findings inputs/findings.txt -o inputs/reference.v $rtl_files

# NETLIST WITHOUT SCAN OUTPUTS
# The chains are only live with scan_en high, so scan_out leaves both sides. It stays in the netlist copy as a wire.
sed -z -E \
  -e 's/(module gavdos_lin[^;]*[(,][[:space:]]*)scan_out[[:space:]]*,[[:space:]]*/\1/' \
  -e 's/(module gavdos_lin[^;]*),[[:space:]]*scan_out([[:space:]]*\))/\1\2/' \
  -e 's/(\n[[:space:]]*)output([[:space:]]+wire)?[[:space:]]*\[7:0\][[:space:]]*scan_out[[:space:]]*;/\1wire [7:0] scan_out;/' \
  "$netlist" > inputs/netlist.v
if grep -Eq '^[[:space:]]*output[^;]*scan_out|[(,][[:space:]]*scan_out[[:space:]]*[,)]' inputs/netlist.v \
  || ! grep -Eq '^[[:space:]]*wire \[7:0\] scan_out;' inputs/netlist.v; then
  echo "eqcheck.sh: could not take scan_out off $netlist" >&2
  exit 5
fi

# HINTS
cp -r "$stages" inputs/stages

# JOB
# The two clocks are asynchronous, so the pulse rule is off and the crossings are left to the timing constraints.
cat > job.yaml <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: 'gavdos_lin'
verilog_design2_top: 'gavdos_lin'
liberty_files: ['$cells', '$coef_table', '$resid_table']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

${EQCHECK:-eqcheck} --config job.yaml
