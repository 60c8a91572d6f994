#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--sources FILE] [--replace NAME=FILE]... [--seed N] [--runs N] [--cycles N] [--jobs N] [--out DIR] [--repairs all|delay|taps|none] [--bad]" >&2
  exit 2
}

fail() {
  echo "release_lockstep: $*" >&2
  echo "RESULT release_lockstep FAIL"
  exit 1
}

sources_list=""
replacements=()
seed=1
runs=8
cycles=1000000
jobs=4
bad=0
repairs=all
out="$root/build/verif/release_lockstep"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --repairs) repairs=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    *) usage ;;
  esac
done
release_commit=${RELEASE_LOCKSTEP_COMMIT:-29d0132}
case "$repairs" in
  all|none) repair_args=() ;;
  delay|taps) repair_args=(--only "$repairs") ;;
  *) usage ;;
esac

# tools and inputs
[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
for tool in timeout python3 git tar; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/release_lockstep_tb.sv" "$root/tests/release_repairs/apply.py"; do
  [ -f "$file" ] || fail "missing $file"
done
models=(RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist)
for model in "${models[@]}"; do
  [ -f "$root/tb/$model.sv" ] || fail "missing $root/tb/$model.sv"
done

# the working tree, with any file swapped for a copy
mkdir -p "$out"
out=$(cd "$out" && pwd)
design=$out/design.list
if [ -n "$sources_list" ]; then
  [ -f "$sources_list" ] || fail "missing $sources_list"
  cp "$sources_list" "$design"
else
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

# release 3.0 from git with the DELAY clamp and host tap read repairs, every module and
# the package renamed
old=$out/release_3_0
rm -rf "$old"
mkdir -p "$old"
git -C "$root" archive "$release_commit" rtl | tar -x -C "$old" || fail "cannot extract rtl at $release_commit"
for file in pcc_pkg.sv pcc_ahb_slave.sv deutzia_pcc.sv; do
  [ -f "$old/rtl/$file" ] || fail "missing $file at $release_commit"
done
if [ "$repairs" = none ]; then
  echo "release_lockstep: release 3.0 without its repairs"
else
  python3 "$root/tests/release_repairs/apply.py" "${repair_args[@]}" "$old/rtl" || fail "the repairs did not apply to release 3.0"
fi
if [ "$bad" = 1 ]; then
  sed -i 's/(index <= REGISTER_SATURATIONS)/(index < REGISTER_SATURATIONS)/' "$old/rtl/pcc_ahb_slave.sv"
  grep -q '(index < REGISTER_SATURATIONS)' "$old/rtl/pcc_ahb_slave.sv" || fail "the planted refusal of SATURATIONS did not take"
  ! grep -q '(index <= REGISTER_SATURATIONS)' "$old/rtl/pcc_ahb_slave.sv" || fail "the original decode is still there"
  echo "release_lockstep: release 3.0 refuses SATURATIONS at 0x034 (planted)"
fi
sed -i -E 's/\b(deutzia_pcc|pcc_[A-Za-z0-9_]+)\b/release_3_0_\1/g' "$old"/rtl/*.sv
! grep -qE '\b(deutzia_pcc|pcc_[A-Za-z0-9_]+)\b' "$old"/rtl/*.sv || fail "a release 3.0 name was not renamed"
grep -q '^module release_3_0_deutzia_pcc\b' "$old/rtl/deutzia_pcc.sv" || fail "no renamed top in release 3.0"
old_list=$out/release_3_0.list
{
  echo "$old/rtl/pcc_pkg.sv"
  ls "$old"/rtl/*.sv | grep -v '/pcc_pkg.sv$'
} > "$old_list"

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${models[@]}"; do
    echo "$root/tb/$model.sv"
  done
  cat "$design"
  cat "$old_list"
  echo "$here/release_lockstep_tb.sv"
} > "$sources"

# a short run builds the cache, then the seeds side by side
rm -rf "$out/cache" "$out/seeds"
mkdir -p "$out/seeds"
run_seed() {
  local name=$1 number=$2 length=$3 status start
  start=$(date +%s.%N)
  timeout "${RELEASE_LOCKSTEP_TIME_LIMIT:-600}" "$SIM" --gate --top release_lockstep_tb --seed "$number" \
    --cache "$out/cache" -f "$sources" +seed="$number" +cycles="$length" \
    < /dev/null > "$out/seeds/$name.log" 2>&1 && status=0 || status=$?
  echo "$status" > "$out/seeds/$name.status"
  echo "$start $(date +%s.%N)" | awk '{ printf "%.1f\n", $2 - $1 }' > "$out/seeds/$name.seconds"
}
run_seed build "$seed" 2000
[ "$(cat "$out/seeds/build.status")" = 0 ] && grep -q '^SUMMARY ' "$out/seeds/build.log" \
  || { grep -m 10 -iE 'error|MISMATCH' "$out/seeds/build.log" >&2 || true; fail "the build run failed, see $out/seeds/build.log"; }

running=0
for ((number = seed; number < seed + runs; number++)); do
  run_seed "seed_$number" "$number" "$cycles" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

# each seed
figure() {
  awk -v name="$2" -v line="${3:-SUMMARY}" '$1 == line { for (i = 2; i < NF; i++) if ($i == name) print $(i + 1) }' "$1"
}
passed=0
failed=0
for ((number = seed; number < seed + runs; number++)); do
  log=$out/seeds/seed_$number.log
  problems=()
  status=$(cat "$out/seeds/seed_$number.status" 2>/dev/null || echo none)
  [ "$status" = 0 ] || problems+=("simulator exit status $status")
  grep -q '^SUMMARY ' "$log" 2>/dev/null || problems+=("no summary")
  grep -q '^LOCKSTEP PASS$' "$log" 2>/dev/null || problems+=("no pass line from the testbench")
  done_cycles=$(figure "$log" cycles 2>/dev/null)
  mismatches=$(figure "$log" mismatches 2>/dev/null)
  [ -z "$mismatches" ] || [ "$mismatches" = 0 ] || problems+=("$mismatches mismatches")
  [ -z "$done_cycles" ] || [ "$done_cycles" -ge "$cycles" ] || problems+=("ended after $done_cycles core cycles")
  seconds=$(cat "$out/seeds/seed_$number.seconds" 2>/dev/null || echo "?")
  if ! grep -q '^SUMMARY ' "$log" 2>/dev/null; then
    failed=$((failed + 1))
    echo "FAIL seed $number: $(IFS=';'; echo "${problems[*]}"), $seconds s (see $log)"
    grep -m 12 -E '^(MISMATCH|ERROR)' "$log" 2>/dev/null | sed 's/^/     /' || true
    continue
  fi
  line=$(printf 'seed %s: %s core cycles (%s in mode A), %s accesses (%s ERROR), %s samples, %s symbols, %s core and %s bus resets, %s switches, %s DELAY writes from 2^18, %s tap reads of pending words (%s forwarded), %s mismatches, %s s' \
    "$number" "${done_cycles:-?}" "$(figure "$log" mode_a_cycles)" "$(figure "$log" accesses)" "$(figure "$log" errors)" \
    "$(figure "$log" samples)" "$(figure "$log" symbols)" "$(figure "$log" core_resets)" "$(figure "$log" bus_resets)" \
    "$(figure "$log" switches)" "$(figure "$log" large_delays REACHED)" "$(figure "$log" pending_reads REACHED)" \
    "$(figure "$log" forwarded_reads REACHED)" "$mismatches" "$seconds")
  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass $line"
  else
    failed=$((failed + 1))
    echo "FAIL $line: $(IFS=';'; echo "${problems[*]}") (see $log)"
    grep -m 12 -E '^(MISMATCH|ERROR)' "$log" 2>/dev/null | sed 's/^/     /' || true
  fi
done
echo "release_lockstep: $passed passed, $failed failed of $((passed + failed)) seeds"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "RESULT release_lockstep PASS"
else
  echo "RESULT release_lockstep FAIL"
  exit 1
fi
