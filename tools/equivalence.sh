#!/usr/bin/env bash
set -euo pipefail

work=$1
netlist=$2
shift 2

# eqcheck refuses a path through a symbolic link (build is one) and inputs in
# its own folder, so it runs in the real folder with its inputs one below.
cells=$(realpath "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
macros=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
mkdir -p "$work/in"
work=$(realpath "$work")
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/equivalence.log "$work"/detail.log

# REFERENCE
gatesyn ref --top ddma_sep --lib "$cells" --lib "$macros" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

# NETLIST
# scan_out leaves the copy as it left the reference. Should the writer's format
# change and the port stay, the job is refused.
sed -e '/^    scan_in,$/{N;s/,\n *scan_out);/);/}' \
    -e '/^ output \[15:0\] scan_out;$/d' \
    -e '/^ assign scan_out\[/d' \
    "$netlist" > "$work/in/netlist.v"

# JOB
# Three clocks need control_rule off.
cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'ddma_sep'
verilog_design2_top: 'ddma_sep'
liberty_files: ['$cells', '$macros']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk', 'tck']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
no_guess: true
threads: 4
budget_wall_s: 600
report_json: 'report.json'
log_file: 'detail.log'
EOF

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget,
# 3 and 4 a refused netlist or job.
cd "$work"
status=0
eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|suspect' equivalence.log || tail -20 equivalence.log
echo "equivalence: exit $status, report in $work/report.json"
exit $status
