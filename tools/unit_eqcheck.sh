#!/bin/bash
# usage: tools/unit_eqcheck.sh WORK_DIR MODULE CLOCK...
# REFERENCE_SOURCES holds the old RTL and SYNTH_SOURCES the new, package first.
# UNIT_TIES, when set, holds port connections of the new module, such as
# ".test_select(1'b0), .compare_fail()", for the ports that the old one lacks.
# Both sides are then renamed MODULE_unit and wrapped in a module MODULE with the
# old port list, which connects the rest by name, so register names stay alike.
set -euo pipefail

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$1")
module=$2
shift 2
clocks=("$@")
inputs=$work/inputs
rm -rf "$work"
mkdir -p "$inputs" "$work/reference"

libs=("$SYNTH_CELL_LIB" $SYNTH_MACRO_LIBS)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# An old module without scan_en gets an input of that name that it leaves unread,
# because the checker pairs the two designs by their ports.
ties=${UNIT_TIES:-}
reference_sources=()
found=0
for source in $REFERENCE_SOURCES; do
  if grep -qE "^module $module\b" "$source"; then
    copy=$work/reference/$(basename "$source")
    if awk -v module="$module" '$1 == "module" && $2 == module { header = 1 } header && /scan_en/ { found = 1 }
        header && /^\);/ { exit } END { exit !found }' "$source"; then
      cp "$source" "$copy"
    else
      awk -v module="$module" '
        $1 == "module" && $2 == module { header = 1 }
        { print }
        header && /\($/ { print "  input  logic scan_en,"; header = 0 }
      ' "$source" > "$copy"
      grep -q '^  input  logic scan_en,$' "$copy" || { echo "no port list found for $module in $source"; exit 1; }
    fi
    reference_sources+=("$copy")
    found=1
  else
    reference_sources+=("$source")
  fi
done
test $found -eq 1 || { echo "$module is missing from the reference sources"; exit 1; }
sources=($SYNTH_SOURCES)

# the wrapper of both sides: the old header, then the unit by its new name
if [ -n "$ties" ]; then
  reference_copy=$(grep -lE "^module $module\b" "${reference_sources[@]}" | head -1)
  header=$work/header.sv
  sed -n "/^module $module\b/,/^);/p" "$reference_copy" > "$header"
  grep -q '^);' "$header" || { echo "no port list found for $module in $reference_copy"; exit 1; }
  sed -i -E "s/^module $module\b/module ${module}_unit/" "$reference_copy"
  { cat "$header"; printf '  %s_unit u_unit (.*);\nendmodule\n' "$module"; } > "$work/reference/${module}_wrapper.sv"
  reference_sources+=("$work/reference/${module}_wrapper.sv")
  mkdir -p "$work/candidate"
  candidate_sources=()
  for source in "${sources[@]}"; do
    if grep -qE "^module $module\b" "$source"; then
      copy=$work/candidate/$(basename "$source")
      sed -E "s/^module $module\b/module ${module}_unit/" "$source" > "$copy"
      candidate_sources+=("$copy")
    else
      candidate_sources+=("$source")
    fi
  done
  { cat "$header"; printf '  %s_unit u_unit (.*, %s);\nendmodule\n' "$module" "$ties"; } > "$work/candidate/${module}_wrapper.sv"
  sources=("${candidate_sources[@]}" "$work/candidate/${module}_wrapper.sv")
fi

gatesyn ref --top "$module" "${lib_args[@]}" --findings "$inputs/ref.found" -o "$inputs/ref.v" \
  "${reference_sources[@]}" > "$work/ref.log" 2>&1

# new unit with every register kept, as the block's synthesis keeps them
read_libs=()
for lib in "${libs[@]}"; do
  read_libs+=("read_liberty $lib")
done
gatesyn -e "set_thread_count 4" \
  "${read_libs[@]}" \
  "set_dont_use {$SYNTH_DONT_USE}" \
  "set_register_policy keep" \
  "set_keep_registers" \
  "set_design_rules -same_polarity" \
  "set_flatten_separator ." \
  "read_rtl -top $module -arrays words -ignore_assertions ${sources[*]}" \
  "link_design $module" \
  "synthesize -stages $inputs/stages" \
  "write_netlist -flat $inputs/net.v" > "$work/synth.log" 2>&1

# Registers are paired one to one, so a gate that opens more often than the
# old load condition shows as a difference in the register it clocks.
libraries=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${libraries%, }]
mode: replace
registers: paired
clock_gates: as_enables
polarity: either
controls: plain
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?

# one line for the caller, from the report when the checker wrote one
python3 - "$module" "$status" > verdict <<'VERDICT'
import json, sys
module, status = sys.argv[1], sys.argv[2]
try:
    report = json.load(open("report.json"))
except (OSError, ValueError):
    print(f"{module}: no report, exit {status}")
    sys.exit()
codes = " ".join(reason["code"] for reason in report.get("reasons", []))
line = f"{module}: {report['verdict']} (exit {status})"
if report["verdict"] != "EQUIVALENT":
    line += f" {codes}: {report.get('why', '')}"
print(line)
VERDICT
cat verdict
exit $status
