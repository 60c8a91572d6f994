#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--sources FILE] [--replace NAME=FILE]... [--symbols N] [--seed N] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "reset_x: $*" >&2
  exit 1
}

sources_list=""
replacements=()
symbols=2050
seed=1
out="$root/build/verif2/reset_x"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --symbols) symbols=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

# tools and inputs
[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
command -v timeout >/dev/null || fail "timeout is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  RM_IHPSG13_1P_2048x64_c2_bm_bist.v
  RM_IHPSG13_1P_core_behavioral_bm_bist.v
  RM_IHPSG13_2P_512x32_c2_bm_bist.v
  RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$here/reset_x_tb.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for model in "${sram_models[@]}"; do
  [ -f "$srams/$model" ] || fail "missing $srams/$model"
done

# the RTL list, with any file swapped for a copy
mkdir -p "$out"
out=$(cd "$out" && pwd)
design=$out/design.list
if [ -n "$sources_list" ]; then
  [ -f "$sources_list" ] || fail "missing $sources_list"
  cp "$sources_list" "$design"
else
  [ -f "$root/design.json" ] || fail "missing $root/design.json"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
    | sed "s|^|$root/|" > "$design" || fail "cannot read the file list from design.json"
fi
for entry in "${replacements[@]}"; do
  name=${entry%%=*}
  file=${entry#*=}
  [ -f "$file" ] || fail "missing $file"
  grep -q "/$name\$" "$design" || fail "no $name in the source list to replace"
  sed -i "s|^.*/$name\$|$(realpath "$file")|" "$design"
done
[ -s "$design" ] || fail "empty source list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$design"

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${sram_models[@]}"; do
    echo "-v $srams/$model"
  done
  cat "$design"
  echo "$here/reset_x_tb.sv"
} > "$sources"

log=$out/reset_x.log
status=0
timeout "${RESET_X_TIME_LIMIT:-1800}" "$SIM" --top reset_x_tb --seed "$seed" --gate -f "$sources" \
  +symbols="$symbols" > "$log" 2>&1 || status=$?
grep -E '^(active|FIGURE|RESULT)' "$log" || true

figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  [[ $value =~ ^-?[0-9]+$ ]] || fail "no figure $1 in $log"
  echo "$value"
}
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
written=$(figure symbols_written)
at_active=$(figure symbols_at_active)
after_active=$(figure samples_after_active)
taps=$(figure taps_checked)
nonzero=$(figure taps_nonzero)
estimated=$(figure samples_with_estimate)
for name in unknown_outputs unknown_samples unknown_taps errors; do
  [ "$(figure $name)" -eq 0 ] || fail "$name is $(figure $name)"
done
[ "$written" -ge "$symbols" ] || fail "only $written symbols written"
[ "$at_active" -ge 0 ] || fail "the pipeline never became active"
[ "$after_active" -gt 0 ] || fail "no cancelled samples after activation"
[ "$taps" -gt 0 ] || fail "no taps read"
[ "$(figure memory_reads)" -eq 7 ] || fail "$(figure memory_reads) of 7 memory test register reads"
[ "$(figure memory_cycles)" -gt 0 ] || fail "the memory test never finished"
[ "$nonzero" -gt 0 ] || fail "every tap read is zero, so no update reached the taps and the check proves nothing"
grep -q '^RESULT reset_x PASS$' "$log" || fail "no pass line in $log"
echo "reset_x: pass, active after $at_active symbols, $after_active active samples ($estimated with an estimate), $taps taps known ($nonzero nonzero), memory test of macro 8 in $(figure memory_cycles) cycles"
