#!/usr/bin/env bash
# Runs a test of the locked bench on the RTL with a monitor on the tap macros,
# and prints the first and last tap access and the accesses in each 10 us bin,
# from which the power window of the sign-off configuration is read.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "power_window: $*" >&2
  exit 1
}

test_name=workload
out="$root/build/verif/power_window"
while [ $# -gt 0 ]; do
  case "$1" in
    --test) test_name=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--test NAME] [--out DIR]" >&2; exit 2 ;;
  esac
done

[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for model in RM_IHPSG13_1P_2048x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  models+=("$srams/$model")
done
for file in "${models[@]}" "$here/tap_monitor.sv" "$root/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  for model in "${models[@]}"; do echo "-v $model"; done
  echo "+incdir+$root/tb"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    "$root/design.json" | sed "s|^|$root/|"
  echo "$here/tap_monitor.sv"
} > "$sources" || fail "cannot read the file lists of design.json"

log=$out/$test_name.log
status=0
"$SIM" --top deutzia_pcc_tb --seed 1 -f "$sources" +test="$test_name" > "$log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
grep -q 'BENCH PASS' "$log" || fail "the bench did not pass, see $log"
windows=$(grep -c '^tap window ' "$log" || true)
[ "$windows" -eq 2 ] || fail "$windows tap monitors reported, not 2; see $log"
grep -E '^tap (window|bin)' "$log"

# the steady part: the longest run of 10 us bins that hold the usual count of accesses, within 1%
awk '$1 == "tap" && $2 == "bin" && $3 ~ /u_lane\[0\]/ { print $4, $7 + $9 }' "$log" > "$out/$test_name.bins"
[ -s "$out/$test_name.bins" ] || fail "no bins of lane 0 in $log"
awk '
  function steady(value) { return value >= usual * 0.99 && value <= usual * 1.01 }
  { start[NR] = $1; count[NR] = $2; seen[$2]++; if (seen[$2] > seen[usual]) usual = $2 }
  END {
    for (i = 1; i <= NR; i++) {
      if (!steady(count[i])) continue
      if (i == 1 || !steady(count[i - 1]) || start[i] != start[i - 1] + 10) run = i
      if (i - run + 1 > best) { best = i - run + 1; first = run; last = i }
    }
    if (best < 2) exit 1
    printf "tap steady from %d ns to %d ns, %d bins of %d accesses\n", start[first] * 1000, (start[last] + 10) * 1000, best, usual
  }' "$out/$test_name.bins" || fail "no steady run of bins in $log"
