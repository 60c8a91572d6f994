#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  cat >&2 <<EOF
usage: $0 [--sources FILE] [--mux-netlist FILE] [--netlist FILE] [--sdf FILE] [--sdf-scope SCOPE]
          [--probe NAME=PATH] [--window NS] [--switches N] [--reversals N] [--resets N]
          [--seed N] [--out DIR]
EOF
  exit 2
}

fail() {
  echo "clock_switch: $*" >&2
  exit 1
}

sources_list=""
mux_netlist=""
netlist=""
sdf=""
sdf_scope=""
probes=()
window=3.0
switches=200
reversals=2000
resets=20
seed=1
out="$root/build/verif2/clock_switch"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --mux-netlist) mux_netlist=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --sdf) sdf=$2; shift 2 ;;
    --sdf-scope) sdf_scope=$2; shift 2 ;;
    --probe) probes+=("$2"); shift 2 ;;
    --window) window=$2; shift 2 ;;
    --switches) switches=$2; shift 2 ;;
    --reversals) reversals=$2; shift 2 ;;
    --resets) resets=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -z "$mux_netlist" ] || [ -z "$netlist" ] || fail "--mux-netlist and --netlist exclude each other"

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
for file in "$here/clock_switch_tb.sv" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for model in "${sram_models[@]}"; do
  [ -f "$srams/$model" ] || fail "missing $srams/$model"
done
for file in $mux_netlist $netlist $sdf; do
  [ -f "$file" ] || fail "missing $file"
done

# design sources: the RTL list, a mux netlist in place of its RTL, or a whole netlist
mkdir -p "$out"
out=$(cd "$out" && pwd)
design=$out/design.list
if [ -n "$netlist" ]; then
  realpath "$netlist" > "$design"
elif [ -n "$sources_list" ]; then
  [ -f "$sources_list" ] || fail "missing $sources_list"
  cp "$sources_list" "$design"
else
  [ -f "$root/design.json" ] || fail "missing $root/design.json"
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
    | sed "s|^|$root/|" > "$design" || fail "cannot read the file list from design.json"
fi
if [ -n "$mux_netlist" ]; then
  grep -q '/pcc_clock_mux\.sv$' "$design" || fail "no pcc_clock_mux.sv in the source list to replace"
  sed -i "s|^.*/pcc_clock_mux\.sv\$|$(realpath "$mux_netlist")|" "$design"
fi
[ -s "$design" ] || fail "empty source list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$design"

# probe paths go through a source file, since escaped names carry spaces
probe_file=$out/probes.sv
: > "$probe_file"
for probe in "${probes[@]}"; do
  name=${probe%%=*}
  case "$name" in
    SELECT|ENABLE_A|ENABLE_B|MUX_CLOCK) ;;
    *) fail "unknown probe $name" ;;
  esac
  printf '`define PROBE_%s %s\n' "$name" "${probe#*=}" >> "$probe_file"
done

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${sram_models[@]}"; do
    echo "-v $srams/$model"
  done
  cat "$design"
  echo "$probe_file"
  echo "$here/clock_switch_tb.sv"
} > "$sources"

timing=(--gate)
if [ -n "$sdf" ]; then
  if [ -z "$sdf_scope" ]; then
    sdf_scope=clock_switch_tb.dut
    [ -z "$mux_netlist" ] || sdf_scope=clock_switch_tb.dut.u_clock_mux
  fi
  timing=(--sdf "max:$sdf_scope=$(realpath "$sdf")")
fi

log=$out/clock_switch.log
status=0
timeout "${CLOCK_SWITCH_TIME_LIMIT:-3600}" "$SIM" --top clock_switch_tb --seed "$seed" "${timing[@]}" \
  -f "$sources" +switches="$switches" +reversals="$reversals" +resets="$resets" +window_ns="$window" \
  > "$log" 2>&1 || status=$?
grep -E '^(FIGURE|RESULT)' "$log" || true

# every figure must be present and within its limit
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$log")
  [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no figure $1 in $log"
  echo "$value"
}
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
phases_port=$(figure phases_port)
phases_mux=$(figure phases_mux)
[ "$phases_port" -gt 0 ] && [ "$phases_mux" -gt 0 ] || fail "no phases measured ($phases_port at the port, $phases_mux at the mux)"
min_port=$(figure min_phase_port_ns)
min_mux=$(figure min_phase_mux_ns)
max_switch=$(figure max_switch_ns)
done_switches=$(figure switches)
aba=$(figure reversals_aba)
bab=$(figure reversals_bab)
overlaps=$(figure overlaps)
errors=$(figure errors)
awk -v mux="$min_mux" 'BEGIN { exit !(mux >= 5.88) }' || fail "mux output phase of $min_mux ns, under 5.88 ns"
awk -v port="$min_port" 'BEGIN { exit !(port >= 5.823) }' || fail "core_clk_out phase of $min_port ns, under 5.823 ns"
awk -v value="$max_switch" 'BEGIN { exit !(value > 0 && value <= 4 * 26.041) }' \
  || fail "switch time $max_switch ns outside 0 to 104.164 ns"
[ "$done_switches" -ge "$switches" ] || fail "only $done_switches switches timed"
[ "$aba" -eq "$reversals" ] && [ "$bab" -eq "$reversals" ] || fail "reversals $aba and $bab of $reversals"
[ "$overlaps" -eq 0 ] || fail "$overlaps overlaps of the mux enables"
[ "$errors" -eq 0 ] || fail "$errors errors"
grep -q '^RESULT clock_switch PASS$' "$log" || fail "no pass line in $log"
echo "clock_switch: pass, min phase $min_port ns, max switch $max_switch ns, $done_switches switches"
