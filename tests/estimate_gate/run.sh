#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "estimate_gate: $*" >&2
  exit 1
}

bad=0
out="$root/build/verif/estimate_gate"
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--bad] [--out DIR]" >&2; exit 2 ;;
  esac
done

[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/estimate_gate_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done

# --bad holds the load-cycle term of the estimate gate at one, as mutant 6 of
# the sign-off draw does, and the test must then fail
mkdir -p "$out"
estimator=$root/rtl/pcc_estimator.sv
if [ "$bad" -eq 1 ]; then
  estimator=$out/pcc_estimator.sv
  sed '/u_estimate_gate (/,/);/s/(slot_count == LOAD_CYCLE)/1'"'"'b1/' "$root/rtl/pcc_estimator.sv" > "$estimator"
  cmp -s "$estimator" "$root/rtl/pcc_estimator.sv" && fail "the estimate gate was not found to change"
fi

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for name in pcc_pkg pcc_clock_gate pcc_sine_table pcc_mac_lane; do echo "$root/rtl/$name.sv"; done
  echo "$estimator"
  echo "$here/estimate_gate_tb.sv"
} > "$sources"

log=$out/estimate_gate.log
status=0
"$SIM" --top estimate_gate_tb --gate -f "$sources" > "$log" 2>&1 || status=$?
grep -E '^(estimate_gate|FIGURE|RESULT)' "$log" || true
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
grep -q '^RESULT estimate_gate PASS$' "$log" || fail "the estimate register loaded outside its load cycle, see $log"
echo "estimate_gate: pass"
