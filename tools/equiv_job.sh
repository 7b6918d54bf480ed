#!/bin/sh
# eqcheck job for a level: folder, top, libraries, findings of gatesyn ref
folder=$1
top=$2
libraries=$3
findings=$4
liberty=""
for library in $libraries; do
  liberty="$liberty${liberty:+, }'$library'"
done

# an x in the reference (an array read past its end, for one) may hold any value in the netlist,
# so the check takes it as don't care; the findings that ask for it are repeated in the log
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$findings" >&2; then
  golden_x=dont_care
fi

cat <<JOB
input_paths:
  - ['in/${top}_ref.v', 'in/${top}_ref.v.boxes']
  - ['in/${top}_placed.v', 'in/${top}_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'port_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: '$top.json'
JOB
