#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--sources FILE] [--replace NAME=FILE]... [--cases FILE] [--jobs N] [--seed N] [--out DIR]" >&2
  exit 2
}

fail() {
  echo "memory_faults: $*" >&2
  exit 1
}

sources_list=""
replacements=()
cases=$here/cases.txt
jobs=4
seed=1
out="$root/build/verif/memory_faults"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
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
[ -f "$cases" ] || fail "missing $cases"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/memory_faults_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
models=(RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist)
for model in "${models[@]}"; do
  [ -f "$root/tb/$model.sv" ] || fail "missing $root/tb/$model.sv"
done

# the RTL list, with any file swapped for a copy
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

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${models[@]}"; do
    echo "$root/tb/$model.sv"
  done
  cat "$design"
  echo "$here/memory_faults_tb.sv"
} > "$sources"

# one build, kept in the cache, then the cases side by side
rm -rf "$out/cache" "$out/cases"
mkdir -p "$out/cases"
run_case() {
  local name=$1 mode=$2 mask=$3 fault=$4 status
  local arguments=(+mode="$mode" +mask="$mask")
  [ "$fault" = none ] || arguments+=(+memory_fault="$fault")
  timeout "${MEMORY_FAULTS_TIME_LIMIT:-900}" "$SIM" --gate --top memory_faults_tb --seed "$seed" --cache "$out/cache" \
    -f "$sources" "${arguments[@]}" < /dev/null > "$out/cases/$name.log" 2>&1 && status=0 || status=$?
  echo "$status" > "$out/cases/$name.status"
}
grep -vE '^\s*(#|$)' "$cases" > "$out/cases.list"
[ -s "$out/cases.list" ] || fail "no case in $cases"
read -r name mode mask fault _ < "$out/cases.list"
run_case "$name" "$mode" "$mask" "$fault" || true
running=0
while read -r name mode mask fault _; do
  [ -f "$out/cases/$name.status" ] && continue
  run_case "$name" "$mode" "$mask" "$fault" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done < "$out/cases.list"
wait || true

# each case against its expected values
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}
passed=0
failed=0
while read -r name mode mask fault expect_failed expect_valid expect_macro expect_address expect_bit expect_cycles _; do
  log=$out/cases/$name.log
  problems=()
  status=$(cat "$out/cases/$name.status" 2>/dev/null || echo none)
  [ "$status" = 0 ] || problems+=("simulator exit status $status")
  grep -q '^RESULT memory_faults PASS$' "$log" 2>/dev/null || problems+=("no pass line from the testbench")
  injected=$(grep -c '^memory fault: ' "$log" 2>/dev/null || true)
  if [ "$fault" = none ]; then
    [ "$injected" -eq 0 ] || problems+=("a fault was injected")
  else
    [ "$injected" -eq 1 ] || problems+=("$injected macros took the fault")
  fi
  found=""
  for item in failed:$expect_failed valid:$expect_valid macro:$expect_macro address:$expect_address bit:$expect_bit \
              cycles:$expect_cycles; do
    key=${item%%:*}
    want=${item#*:}
    have=$(figure "$log" "$key" 2>/dev/null)
    [ -n "$have" ] || have=missing
    found+=" $key=$have"
    [ "$have" = "$want" ] || problems+=("$key $have, expected $want")
  done
  fail_bit=$(figure "$log" fail 2>/dev/null)
  done_read=$(figure "$log" done_read_ns 2>/dev/null)
  if [ "$expect_failed" = 000 ]; then [ "$fail_bit" = 0 ] || problems+=("FAIL is ${fail_bit:-missing}"); fi
  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    printf 'pass %-16s %s %s %-26s%s, DONE read %s ns after the start\n' "$name" "$mode" "$mask" "$fault" "$found" "$done_read"
  else
    failed=$((failed + 1))
    printf 'FAIL %-16s %s %s %-26s%s: %s (see %s)\n' "$name" "$mode" "$mask" "$fault" "$found" \
      "$(IFS=';'; echo "${problems[*]}")" "$log"
    grep -m 5 '^ERROR' "$log" 2>/dev/null | sed 's/^/     /' || true
  fi
done < "$out/cases.list"
echo "memory_faults: $passed passed, $failed failed of $((passed + failed)) cases"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
