#!/bin/bash
# usage: tools/unit_eqcheck.sh WORK_DIR MODULE CLOCK...
# REFERENCE_SOURCES holds the old RTL and SYNTH_SOURCES the new, package first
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

# The old module gets a scan_en input that it leaves unread, because the
# checker pairs the two designs by their ports.
reference_sources=()
found=0
for source in $REFERENCE_SOURCES; do
  if grep -qE "^module $module\b" "$source"; then
    copy=$work/reference/$(basename "$source")
    awk -v module="$module" '
      $1 == "module" && $2 == module { header = 1 }
      { print }
      header && /\($/ { print "  input  logic scan_en,"; header = 0 }
    ' "$source" > "$copy"
    grep -q '^  input  logic scan_en,$' "$copy" || { echo "no port list found for $module in $source"; exit 1; }
    reference_sources+=("$copy")
    found=1
  else
    reference_sources+=("$source")
  fi
done
test $found -eq 1 || { echo "$module is missing from the reference sources"; exit 1; }

gatesyn ref --top "$module" "${lib_args[@]}" --findings "$inputs/ref.found" -o "$inputs/ref.v" \
  "${reference_sources[@]}" > "$work/ref.log" 2>&1

# new unit with every register kept, as the block's synthesis keeps them
read_libs=()
for lib in "${libs[@]}"; do
  read_libs+=("read_liberty $lib")
done
sources=($SYNTH_SOURCES)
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
