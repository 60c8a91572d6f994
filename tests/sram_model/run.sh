#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--bad] [--cycles N] [--seed N] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "sram_model: $*" >&2
  exit 1
}

bad=0
cycles=20000
seed=1
out="$root/build/verif/sram_model"
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --cycles) cycles=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

# tools and inputs
[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
command -v timeout >/dev/null || fail "timeout is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=(RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist)
cores=(RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
for macro in "${macros[@]}"; do
  [ -f "$srams/$macro.v" ] || fail "missing $srams/$macro.v"
  [ -f "$root/tb/$macro.sv" ] || fail "missing $root/tb/$macro.sv"
done
for core in "${cores[@]}"; do
  [ -f "$srams/$core" ] || fail "missing $srams/$core"
done

# the kit's models under other names, beside the project's
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/kit" "$out/project"
mkdir -p "$out/kit" "$out/project"
for macro in "${macros[@]}"; do
  sed "s/^module $macro\b/module kit_$macro/" "$srams/$macro.v" > "$out/kit/$macro.v"
  grep -q "^module kit_$macro\b" "$out/kit/$macro.v" || fail "cannot rename the module of $srams/$macro.v"
  cp "$root/tb/$macro.sv" "$out/project/$macro.sv"
done

# The planted difference: the 2048x64 model's write-through returns the old word.
if [ "$bad" = 1 ]; then
  file=$out/project/RM_IHPSG13_1P_2048x64_c2_bm_bist.sv
  sed -i 's/if (read) dout <= word;/if (read) dout <= memory[location];/' "$file"
  grep -q 'if (read) dout <= memory\[location\];' "$file" || fail "the planted difference did not apply"
fi

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  for core in "${cores[@]}"; do
    echo "$srams/$core"
  done
  for macro in "${macros[@]}"; do
    echo "$out/kit/$macro.v"
    echo "$out/project/$macro.sv"
  done
  echo "$here/sram_model_tb.sv"
} > "$sources"

log=$out/sram_model.log
status=0
timeout "${SRAM_MODEL_TIME_LIMIT:-600}" "$SIM" --top sram_model_tb --seed "$seed" -f "$sources" \
  +seed="$seed" +cycles="$cycles" > "$log" 2>&1 || status=$?
grep -E '^(RM_|mismatch|RESULT)' "$log" || true
[ "$status" -eq 0 ] || fail "simulator exit status $status, see $log"

# every macro compared, with every kind of access seen
count=0
while read -r name compared reads writes throughs bist beside mismatches; do
  count=$((count + 1))
  [ "$compared" -ge "$cycles" ] || fail "$name: only $compared cycles compared"
  for figure in "$reads" "$writes" "$throughs" "$bist"; do
    [ "$figure" -gt 0 ] || fail "$name: an access kind was never made"
  done
  case "$name" in
    RM_IHPSG13_2P_*) [ "$beside" -gt 0 ] || fail "$name: no read beside a write on the other port" ;;
  esac
  [ "$mismatches" -eq 0 ] || fail "$name: $mismatches mismatches against the kit's model"
done < <(sed -nE 's/^(RM_[^:]*): ([0-9]+) cycles, ([0-9]+) reads, ([0-9]+) writes, ([0-9]+) write-throughs, ([0-9]+) bist accesses, ([0-9]+) reads beside a write, ([0-9]+) mismatches$/\1 \2 \3 \4 \5 \6 \7 \8/p' "$log")
[ "$count" -eq 3 ] || fail "$count of 3 macro summaries in $log"
grep -q '^RESULT sram_model PASS$' "$log" || fail "no pass line in $log"
echo "sram_model: pass, ${macros[*]} equal to the kit's models over $cycles random cycles"
