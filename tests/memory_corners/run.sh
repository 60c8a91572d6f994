#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--sources FILE] [--replace NAME=FILE]... [--cases FILE] [--jobs N] [--seed N] [--out DIR] [--bad]" >&2
  exit 2
}

# a run that cannot start still lists every case as failed
fail() {
  echo "memory_corners: $*" >&2
  if [ -f "${cases:-}" ]; then
    grep -vE '^\s*(#|$)' "$cases" | while read -r name _; do
      echo "FAIL $name: not run ($*)"
    done
  fi
  echo "RESULT memory_corners FAIL"
  exit 1
}

sources_list=""
replacements=()
cases=$here/cases.txt
jobs=4
seed=1
bad=0
out="$root/build/verif/memory_corners"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --bad) bad=1; shift ;;
    *) usage ;;
  esac
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "--jobs must be 1 to 4"

# tools and inputs
[ -n "${SIM:-}" ] || fail "SIM is not set (include tools/sim_rules.mk or export it)"
[ -x "$SIM" ] || fail "simulator wrapper $SIM is not executable"
command -v timeout >/dev/null || fail "timeout is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -f "$cases" ] || fail "missing $cases"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/memory_corners_tb.sv"; do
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

swap() {
  local name=$1 file=$2
  [ -f "$file" ] || fail "missing $file"
  grep -q "/$name\$" "$design" || fail "no $name in the source list to replace"
  sed -i "s|^.*/$name\$|$(realpath "$file")|" "$design"
}

for entry in "${replacements[@]}"; do
  swap "${entry%%=*}" "${entry#*=}"
done

# planted errors: the overrun gate released a cycle late, and host tap
# requests no longer held by the test select
if [ "$bad" = 1 ]; then
  rm -rf "$out/bad"
  mkdir -p "$out/bad"
  canceller=$(grep '/pcc_canceller.sv$' "$design") || fail "no pcc_canceller.sv in the source list"
  taps=$(grep '/pcc_tap_memory.sv$' "$design") || fail "no pcc_tap_memory.sv in the source list"
  sed -e 's/^\(  logic                          sample_valid;\)$/\1\n  logic                          started_late;\n  always_ff @(posedge core_clk or negedge rst_n) if (!rst_n) started_late <= 1'"'"'b0; else started_late <= test_started;/' \
      -e 's/overrun_event <= sample_valid & ~slot_ready & ~test_started;/overrun_event <= sample_valid \& ~slot_ready \& ~started_late;/' \
      "$canceller" > "$out/bad/pcc_canceller.sv"
  sed 's/~taps_cleared | test_select | word_pending/~taps_cleared | word_pending/' "$taps" > "$out/bad/pcc_tap_memory.sv"
  grep -q 'started_late <= test_started' "$out/bad/pcc_canceller.sv" || fail "cannot plant the late overrun gate"
  grep -q '~slot_ready & ~started_late' "$out/bad/pcc_canceller.sv" || fail "cannot plant the late overrun gate"
  grep -q '~taps_cleared | word_pending' "$out/bad/pcc_tap_memory.sv" || fail "cannot plant the tap request change"
  swap pcc_canceller.sv "$out/bad/pcc_canceller.sv"
  swap pcc_tap_memory.sv "$out/bad/pcc_tap_memory.sv"
fi

[ -s "$design" ] || fail "empty source list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < "$design"

# two builds, one with the package copy set to one lane
package=$(grep '/pcc_pkg.sv$' "$design") || fail "no pcc_pkg.sv in the source list"
mkdir -p "$out/one"
sed -E 's/^( *parameter int LANES = )2;/\11;/' "$package" > "$out/one/pcc_pkg.sv"
grep -Eq '^ *parameter int LANES = 1;' "$out/one/pcc_pkg.sv" || fail "cannot set LANES = 1 in the package copy"

for lanes in 2 1; do
  {
    echo "+define+FUNCTIONAL"
    echo "-v $cells/sg13g2_udp.v"
    echo "-v $cells/sg13g2_stdcell.v"
    for model in "${models[@]}"; do
      echo "$root/tb/$model.sv"
    done
    if [ "$lanes" = 1 ]; then
      sed "s|^.*/pcc_pkg.sv\$|$out/one/pcc_pkg.sv|" "$design"
    else
      cat "$design"
    fi
    echo "$here/memory_corners_tb.sv"
  } > "$out/sources_$lanes.f"
done

# the first case of each build fills its cache, one build at a time, then the
# rest side by side
rm -rf "$out/cache_1" "$out/cache_2" "$out/cases"
mkdir -p "$out/cases"
run_case() {
  local name=$1 lanes=$2 status
  timeout "${MEMORY_CORNERS_TIME_LIMIT:-300}" "$SIM" --gate --top memory_corners_tb --seed "$seed" \
    --cache "$out/cache_$lanes" -f "$out/sources_$lanes.f" +case="$name" +lanes="$lanes" \
    < /dev/null > "$out/cases/$name.log" 2>&1 && status=0 || status=$?
  echo "$status" > "$out/cases/$name.status"
}

grep -vE '^\s*(#|$)' "$cases" > "$out/cases.list"
[ -s "$out/cases.list" ] || fail "no case in $cases"
while read -r name lanes _; do
  [ "$lanes" = 1 ] || [ "$lanes" = 2 ] || fail "case $name: lanes must be 1 or 2"
done < "$out/cases.list"

started=$(date +%s)
for lanes in 2 1; do
  first=$(awk -v lanes="$lanes" '$2 == lanes { print $1; exit }' "$out/cases.list")
  [ -z "$first" ] || run_case "$first" "$lanes"
done
running=0
while read -r name lanes _; do
  [ -f "$out/cases/$name.status" ] && continue
  run_case "$name" "$lanes" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done < "$out/cases.list"
wait || true

# a case passes only on a clean exit, its own pass line and no error line
passed=0
failed=0
while read -r name lanes _; do
  log=$out/cases/$name.log
  problems=()
  status=$(cat "$out/cases/$name.status" 2>/dev/null || echo none)
  [ "$status" = 0 ] || problems+=("simulator exit status $status")
  [ -f "$log" ] || problems+=("no log")
  grep -q "^RESULT memory_corners $name PASS\$" "$log" 2>/dev/null || problems+=("no pass line from the testbench")
  if grep -q '^ERROR' "$log" 2>/dev/null; then problems+=("errors in the log"); fi
  errors=$(awk '$1 == "FIGURE" && $2 == "errors" { print $3 }' "$log" 2>/dev/null || true)
  [ "$errors" = 0 ] || problems+=("error count ${errors:-missing}")
  figures=$(awk '$1 == "FIGURE" && $2 != "errors" { printf " %s=%s", $2, $3 }' "$log" 2>/dev/null || true)
  if [ ${#problems[@]} -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name$figures"
  else
    failed=$((failed + 1))
    echo "FAIL $name$figures: $(IFS=';'; echo "${problems[*]}") (see $log)"
    grep -m 5 '^ERROR' "$log" 2>/dev/null | sed 's/^/     /' || true
  fi
done < "$out/cases.list"
echo "memory_corners: $passed passed, $failed failed of $((passed + failed)) cases in $(($(date +%s) - started)) s"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "RESULT memory_corners PASS"
else
  echo "RESULT memory_corners FAIL"
  exit 1
fi
