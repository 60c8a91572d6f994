#!/bin/bash
# usage: run.sh [--bad] [--jobs N] [--out DIR]
# The sign-off bench's runs on the kit's SRAM models in place of the project's.
# The kit's models carry no fault, so each run drops its memory_fault test and
# plusarg, and every other test in it runs as given.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=4
bad=0
out="$root/build/verif/bench_kit_sram"
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--bad] [--jobs N] [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "bench_kit_sram: $*" >&2
  exit 1
}

[ -n "${SIM:-}" ] && [ -x "$SIM" ] || fail "SIM is not set to the simulator wrapper"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
out=$(cd "$out" && pwd)

# sources: the design, the kit's macro models, cells and the bench
python3 - "$root/design.json" > "$out/files.f" <<'LIST' || fail "cannot read design.json"
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name)
LIST
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json")
for macro in $macros RM_IHPSG13_2P_1024x32_c2_bm_bist; do
  [ -f "$srams/$macro.v" ] || fail "missing $srams/$macro.v"
  echo "$srams/$macro.v" >> "$out/files.f"
done
# The bad input reads bit 0 of every single-port word inverted, from a copy of the
# kit's core model outside the project.
single_port=$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
if [ "$bad" = 1 ]; then
  sed 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=memory[ADDR_MUX] ^ 1;/' "$single_port" > "$out/single_port_bad.v"
  grep -q 'dr_r<=memory\[ADDR_MUX\] ^ 1;' "$out/single_port_bad.v" || fail "the planted read fault did not apply"
  single_port=$out/single_port_bad.v
fi
for file in "$single_port" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$out/files.f"
done
sed -i "s|^\([^/]\)|$root/\1|" "$out/files.f"
echo "+define+FUNCTIONAL" >> "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < <(grep -v '^+' "$out/files.f")

# the runs, without their fault cases
python3 - "$root/design.json" > "$out/runs.txt" <<'RUNS' || fail "cannot read the bench's runs"
import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    words = [word for word in entry.split() if not word.startswith("+memory_fault=")]
    words[0] = ",".join(name for name in words[0].split(",") if name != "memory_fault")
    print(" ".join(words))
RUNS
[ -s "$out/runs.txt" ] || fail "no runs in design.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

run_one() {
  local index=$1 plusargs=$2 log
  log=$out/run$index.log
  timeout 600 "$SIM" --top deutzia_pcc_tb --cache "$out/cache$index" -I "$root/tb" -f "$out/files.f" \
    $plusargs +period_ns=$period > "$log" 2>&1 || true
  if tail -1 "$log" | grep -q '^BENCH PASS$' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $plusargs"
  else
    echo "FAIL $plusargs (see $log)"
  fi
}

index=0
while read -r plusargs; do
  index=$((index + 1))
  run_one $index "$plusargs" > "$out/result$index.txt" &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
done < "$out/runs.txt"
wait
cat "$out"/result*.txt | tee "$out/summary.txt"
runs=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^PASS ' "$out/summary.txt" || true)
if [ "$passed" -eq "$runs" ]; then
  echo "RESULT bench_kit_sram PASS ($passed of $runs runs)"
else
  echo "RESULT bench_kit_sram FAIL ($passed of $runs runs)"
  exit 1
fi
