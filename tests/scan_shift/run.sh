#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 --netlist FILE [--lengths 'N0 ... N7' | --lengths-file FILE] [--sdf FILE] [--out DIR] [--max-length N] [--seed N]" >&2
  exit 2
}

fail() {
  echo "scan_shift: $*" >&2
  exit 1
}

netlist=""
lengths=""
lengths_file=""
sdf=""
out="$root/build/verif2/scan_shift"
max_length=4096
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --lengths) lengths=$2; shift 2 ;;
    --lengths-file) lengths_file=$2; shift 2 ;;
    --sdf) sdf=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --max-length) max_length=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$netlist" ] || usage

# tools and inputs
[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
command -v timeout >/dev/null || fail "timeout is not on PATH"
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
for file in "$netlist" "$here/scan_shift_tb.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for model in "${sram_models[@]}"; do
  [ -f "$srams/$model" ] || fail "missing $srams/$model"
done
if [ -n "$sdf" ]; then
  [ -f "$sdf" ] || fail "missing $sdf"
fi

# expected lengths, if given
if [ -n "$lengths_file" ]; then
  [ -f "$lengths_file" ] || fail "missing $lengths_file"
  lengths=$(tr -s ' \t\n,' ' ' < "$lengths_file")
  [ -n "${lengths// /}" ] || fail "no chain lengths in $lengths_file"
fi
plusargs=(+max_length="$max_length")
if [ -n "$lengths" ]; then
  read -r -a list <<< "$lengths"
  [ ${#list[@]} -eq 8 ] || fail "expected 8 chain lengths, got ${#list[@]}"
  for chain in "${!list[@]}"; do
    [[ ${list[$chain]} =~ ^[0-9]+$ ]] || fail "chain length '${list[$chain]}' is not a number"
    plusargs+=(+chain"$chain"="${list[$chain]}")
  done
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${sram_models[@]}"; do
    echo "-v $srams/$model"
  done
  echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
  echo "$here/scan_shift_tb.sv"
} > "$sources"

timing=(--gate)
if [ -n "$sdf" ]; then
  timing=(--sdf "max:scan_shift_tb.dut=$sdf")
fi

log=$out/scan_shift.log
status=0
timeout "${SCAN_TIME_LIMIT:-3600}" "$SIM" --top scan_shift_tb --seed "$seed" "${timing[@]}" \
  -f "$sources" "${plusargs[@]}" > "$log" 2>&1 || status=$?
grep -E '^(chain [0-9]|FIGURE|RESULT)' "$log" || true

# the result lines must be there as well as a clean exit
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
chains=$(grep -c '^chain [0-9] length [0-9]* inverted [01]$' "$log" || true)
[ "$chains" -eq 8 ] || fail "found $chains chain lines instead of 8 in $log"
errors=$(awk '$1 == "FIGURE" && $2 == "scan_errors" { print $3 }' "$log")
[[ $errors =~ ^[0-9]+$ ]] || fail "no scan_errors figure in $log"
[ "$errors" -eq 0 ] || fail "$errors scan errors"
grep -q '^RESULT scan_shift PASS$' "$log" || fail "no pass line in $log"
flops=$(awk '$1 == "FIGURE" && $2 == "scan_flops" { print $3 }' "$log")
[[ $flops =~ ^[0-9]+$ ]] || fail "no scan_flops figure in $log"
echo "scan_shift: pass, 8 chains, $flops flops"
