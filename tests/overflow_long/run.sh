#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--sources FILE] [--case NAME]... [--plusarg CASE:+NAME=VALUE]... [--out DIR]" >&2
  exit 2
}

fail() {
  echo "overflow_long: $*" >&2
  exit 1
}

# each case with the overflows and the first lost stretch that the specification gives it
declare -A case_plusargs=(
  [delay_262000]="+delay=262000 +frame_length=4140 +frames=130 +overflows=2 +lost_frame=63 +lost_frames=2"
  [delay_225000]="+delay=225000 +frame_length=3330 +frames=139 +overflows=10 +lost_frame=63 +lost_frames=6"
)
all_cases=(delay_262000 delay_225000)

sources_list=""
cases=()
extras=()
out="$root/build/verif/overflow_long"
while [ $# -gt 0 ]; do
  case "$1" in
    --sources) sources_list=$2; shift 2 ;;
    --case) cases+=("$2"); shift 2 ;;
    --plusarg) extras+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ ${#cases[@]} -gt 0 ] || cases=("${all_cases[@]}")
for name in "${cases[@]}"; do
  [ -n "${case_plusargs[$name]:-}" ] || fail "unknown case $name"
done
for entry in "${extras[@]}"; do
  [ -n "${case_plusargs[${entry%%:*}]:-}" ] || fail "unknown case in --plusarg $entry"
done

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
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"; do
  [ -f "$file" ] || fail "missing $file"
done
for model in "${sram_models[@]}"; do
  [ -f "$srams/$model" ] || fail "missing $srams/$model"
done
[ -f "$root/design.json" ] || fail "missing $root/design.json"

# the RTL list, then the bench files from the design description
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
bench=$out/bench.list
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$root/design.json" \
  | sed "s|^|$root/|" > "$bench" || fail "cannot read the bench files from design.json"
[ -s "$design" ] || fail "empty source list"
[ -s "$bench" ] || fail "empty bench list"
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
done < <(cat "$design" "$bench")

sources=$out/sources.f
{
  echo "+define+FUNCTIONAL"
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in "${sram_models[@]}"; do
    echo "-v $srams/$model"
  done
  echo "+incdir+$root/tb"
  cat "$design" "$bench"
} > "$sources"

# build once to stop early on a source error, then one single-threaded run a case, side by side
export SIM_THREADS=1 SIM_BUILD_THREADS=1
"$SIM" --top deutzia_pcc_tb -f "$sources" --lint-only > "$out/build.log" 2>&1 \
  || fail "the bench does not build, see $out/build.log"

limit=${OVERFLOW_LONG_TIME_LIMIT:-3600}
for name in "${cases[@]}"; do
  # the first of two equal plusargs counts, so the extra ones go ahead of the case's own
  plusargs=(+test=overflow_long)
  for entry in "${extras[@]}"; do
    if [ "${entry%%:*}" = "$name" ]; then
      plusargs+=("${entry#*:}")
    fi
  done
  plusargs+=(${case_plusargs[$name]})
  rm -f "$out/$name.log" "$out/$name.status" "$out/$name.seconds"
  (
    start=$(date +%s)
    status=0
    timeout "$limit" "$SIM" --top deutzia_pcc_tb --cache "$out/cache_$name" -f "$sources" "${plusargs[@]}" \
      > "$out/$name.log" 2>&1 || status=$?
    echo $(( $(date +%s) - start )) > "$out/$name.seconds"
    echo "$status" > "$out/$name.status"
  ) &
done
wait

# a case passes on exit 0, BENCH PASS with no error, and the overflow count of its plusargs in STATUS
figure() {
  [ -f "$1" ] || return 0
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$1"
}
summary=$out/summary.txt
printf '%-14s %-6s %9s %9s %10s %10s %9s %9s %9s\n' case result wall_s symbols overflows in_status \
  before_db inside_db after_db > "$summary"
failed=0
for name in "${cases[@]}"; do
  log=$out/$name.log
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  seconds=$(cat "$out/$name.seconds" 2>/dev/null || echo 0)
  result=pass
  reason=""
  expected=$(sed -nE 's/.*\+overflows=([0-9]+).*/\1/p' <<< "${case_plusargs[$name]}")
  for entry in "${extras[@]}"; do
    if [ "${entry%%:*}" = "$name" ] && [[ ${entry#*:} =~ ^\+overflows=([0-9]+)$ ]]; then
      expected=${BASH_REMATCH[1]}
    fi
  done
  if [ "$status" = 124 ]; then
    reason="timed out after $limit s"
  elif [ "$status" != 0 ]; then
    reason="simulator exit status $status"
  elif grep -q 'watchdog expired' "$log"; then
    reason="the bench watchdog expired"
  elif grep -q -e '^BENCH FAIL' -e '^ERROR' "$log" || [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    reason="no pass line"
  elif [ "$(figure "$log" overflows_status)" != "$expected" ]; then
    reason="STATUS showed $(figure "$log" overflows_status) overflows, expected $expected"
  fi
  if [ -n "$reason" ]; then
    result=fail
    failed=1
    echo "overflow_long: $name failed, $reason, see $log" >&2
    grep -m 5 '^ERROR' "$log" >&2 || true
  fi
  printf '%-14s %-6s %9s %9s %10s %10s %9s %9s %9s\n' "$name" "$result" "$seconds" \
    "$(figure "$log" symbols)" "$(figure "$log" overflows_model)" "$(figure "$log" overflows_status)" \
    "$(figure "$log" residual_before_db)" "$(figure "$log" residual_inside_db)" \
    "$(figure "$log" residual_after_db)" >> "$summary"
done
cat "$summary"
[ "$failed" -eq 0 ] || exit 1
echo "overflow_long: pass, ${#cases[@]} cases"
