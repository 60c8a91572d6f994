#!/usr/bin/env bash
# usage: run.sh [--bad] [--out DIR]
# The sign-off bench's loop_floor test alone, on the RTL or, with --bad, on a copy of
# the tracker whose integrator keeps its old value where it should take its floor.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "loop_floor: $*" >&2
  exit 1
}

bad=0
out="$root/build/verif/loop_floor"
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--bad] [--out DIR]" >&2; exit 2 ;;
  esac
done

[ -n "${SIM:-}" ] && [ -x "$SIM" ] || fail "SIM is not set to the simulator wrapper (include tools/sim_rules.mk or export it)"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v python3 >/dev/null || fail "python3 is not on PATH"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the planted fault: the statement of the floor branch becomes empty
tracker=$root/rtl/pcc_tracker.sv
if [ "$bad" -eq 1 ]; then
  tracker=$out/pcc_tracker.sv
  sed 's/^\( *\)integrator <= INTEGRATOR_MIN\[INTEGRATOR_BITS-1:0\];$/\1;/' "$root/rtl/pcc_tracker.sv" > "$tracker"
  [ "$(diff "$root/rtl/pcc_tracker.sv" "$tracker" | grep -c '^>')" -eq 1 ] \
    || fail "the floor statement of the integrator was not found once"
fi

# sources: the design as design.json lists it, the bench, its SRAM models and the cells
python3 - "$root/design.json" "$root" "$tracker" > "$out/files.f" <<'LIST' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(sys.argv[3] if name == "rtl/pcc_tracker.sv" else sys.argv[2] + "/" + name)
for name in design["bench"]["files"]:
    print(sys.argv[2] + "/" + name)
LIST
for model in "$root"/tb/RM_IHPSG13_*.sv; do echo "$model" >> "$out/files.f"; done
echo "$cells/sg13g2_udp.v" >> "$out/files.f"
echo "$cells/sg13g2_stdcell.v" >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$out/files.f"
echo "+define+FUNCTIONAL" >> "$out/files.f"
grep -q "pcc_tracker.sv" "$out/files.f" || fail "design.json names no pcc_tracker.sv"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

log=$out/loop_floor.log
status=0
timeout 600 "$SIM" --top deutzia_pcc_tb --cache "$out/cache" -I "$root/tb" -f "$out/files.f" \
  +test=loop_floor +period_ns="$period" > "$log" 2>&1 || status=$?
grep -E '^loop floor' "$log" || true
grep -m 3 '^ERROR' "$log" || true
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"
if tail -1 "$log" | grep -q '^BENCH PASS$' && grep -q '^loop floor round 2: back at' "$log"; then
  echo "RESULT loop_floor PASS"
else
  tail -2 "$log"
  echo "RESULT loop_floor FAIL"
  exit 1
fi
