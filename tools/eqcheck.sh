#!/bin/bash
# usage: tools/eqcheck.sh WORK_DIR NETLIST
# EQUIVALENCE_WRAPPER, when set, is a Verilog file whose module EQUIVALENCE_TOP
# holds the block and becomes the top of both sides
set -euo pipefail

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
netlist=$(realpath "$2")
top=${EQUIVALENCE_TOP:-$SYNTH_TOP}
wrapper=()
if [ -n "${EQUIVALENCE_WRAPPER:-}" ]; then
  wrapper=("$(realpath "$EQUIVALENCE_WRAPPER")")
fi
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs"

libs=("$SYNTH_CELL_LIB" $SYNTH_MACRO_LIBS)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
  --findings "$inputs/ref.found" -o "$inputs/ref.v" $SYNTH_SOURCES "${wrapper[@]}" > "$work/ref.log" 2>&1

# the netlist with scan_out turned into a plain wire
sed -E -e '/^module /,/\);/{s/^(\s*)scan_out,$/\1/;s/,\s*scan_out\)/)/;s/\(scan_out,/(/}' \
  -e 's/^(\s*)output (\[7:0\] )?scan_out;/\1wire \2scan_out;/' "$netlist" "${wrapper[@]}" > "$inputs/net.v"
cp -r "$SYNTH_OUT_DIR/stages" "$inputs/stages"

libraries=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_a', 'clk_b', 'hclk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: ${EQUIVALENCE_THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# a design with registers that no reset sets is compared from its reset
if [ -n "${EQUIVALENCE_RESET:-}" ]; then
  printf 'reset: %s\nreset_cycles: %s\n' "$EQUIVALENCE_RESET" "${EQUIVALENCE_RESET_CYCLES:-4}" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
