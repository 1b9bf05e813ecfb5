#!/bin/bash
# eqcheck of a placed database against the RTL, in functional mode.
# usage: tools/eqcheck.sh WORK DATABASE STAGES TOP RTL...
# LIBS holds the Liberty files, macros last; THREADS the thread count.
set -euo pipefail
work=$(realpath -m "$1")
database=$2
stages=$3
top=$4
shift 4

# eqcheck refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
lib_args=()
for lib in $LIBS; do lib_args+=(--lib "$lib"); done

gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --findings in/ref.found -o in/ref.v "$@" > ref.log 2>&1
DATABASE=$database NETLIST=in/net.v laypnr -no_splash -exit "$(dirname "$0")/eqcheck_netlist.tcl" > netlist.log 2>&1
cp -r "$stages" in/stages

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)' in/ref.found; then golden_x=dont_care; fi
libraries=$(printf "'%s', " $LIBS)

# The control rule is off: a register that resets to 1 is stored as its
# complement, since the kit has no plain flop with a set, and such a register has
# no partner of its own, which the rule refuses. crx_core has one clock, and the
# timing sign-off holds its resets by recovery and removal.
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk']
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0}
reset_cycles: 2
hints: ['in/stages']
threads: ${THREADS:-6}
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB
eqcheck --config job.yaml
