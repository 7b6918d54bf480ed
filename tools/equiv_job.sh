#!/bin/sh
# eqcheck job for a level: folder, top, libraries, stages of the synthesis run
folder=$1
top=$2
libraries=$3
stages=$4
liberty=""
for library in $libraries; do
  liberty="$liberty${liberty:+, }'$library'"
done
cat <<JOB
input_paths:
  - ['in/${top}_ref.v', 'in/${top}_ref.v.boxes']
  - ['in/${top}_placed.v', 'in/${top}_ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'port_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: '$top.json'
JOB
