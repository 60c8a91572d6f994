#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--bad] [--out DIR] [--time-limit SECONDS]" >&2
  exit 2
}

fail() {
  echo "mutant_proofs: $*" >&2
  exit 1
}

out="$root/build/mutant_proofs"
time_limit=1800
bad=0
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) bad=1; shift ;;
    --out) out=$2; shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

# tools
for tool in yosys sby yosys-smtbmc yosys-abc yices-smt2 python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# job: proof, mutant, mutated module, proof files, RTL files
# --bad swaps in mutants that do change an output, and every job must then fail
declare -A proof=(
  [frame_table]=frame_table
  [tap_memory]=tap_memory
  [tap_memory_forward]=tap_memory
  [readers]=readers
)
declare -A mutant=(
  [frame_table]=valid16_no_reset
  [tap_memory]=capture0_high
  [readers]=
)
if [ "$bad" -eq 1 ]; then
  mutant[frame_table]=valid63_reset_high
  mutant[tap_memory]=capture0_low
  mutant[tap_memory_forward]=forward_lane0
fi
declare -A mutated=(
  [frame_table]=pcc_frame_table
  [tap_memory]=pcc_tap_memory
  [tap_memory_forward]=pcc_tap_memory
  [readers]=
)
declare -A proof_files=(
  [frame_table]="start.v cells.sv frame_table_proof.sv frame_table.sby"
  [tap_memory]="start.v cells.sv sram_tap_model.v tap_memory_proof.sv tap_memory.sby"
  [readers]="start.v cells.sv readers_proof.sv readers.sby"
)
proof_files[tap_memory_forward]=${proof_files[tap_memory]}
declare -A rtl_files=(
  [frame_table]="pcc_pkg pcc_clock_gate pcc_mapper pcc_frame_table pcc_reader"
  [tap_memory]="pcc_pkg pcc_clock_gate pcc_sram_tap pcc_tap_memory"
  [readers]="pcc_pkg pcc_clock_gate pcc_sine_table pcc_mac_lane pcc_tracker pcc_canceller pcc_estimator pcc_updater"
)
rtl_files[tap_memory_forward]=${rtl_files[tap_memory]}
jobs=(frame_table tap_memory readers)
if [ "$bad" -eq 1 ]; then
  jobs=(frame_table tap_memory tap_memory_forward)
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
summary=$out/summary.txt
: > "$summary"
failed=0

for job in "${jobs[@]}"; do
  work=$out/$job
  rm -rf "$work"
  mkdir -p "$work"

  for file in ${proof_files[$job]} mutate.py; do
    [ -f "$here/$file" ] || fail "missing $here/$file"
  done
  for file in ${proof_files[$job]}; do
    cp "$here/$file" "$work/"
  done
  for name in ${rtl_files[$job]}; do
    [ -f "$root/rtl/$name.sv" ] || fail "missing $root/rtl/$name.sv"
    cp "$root/rtl/$name.sv" "$work/"
  done
  if [ -n "${mutant[$job]}" ]; then
    python3 "$here/mutate.py" "${mutant[$job]}" "$root/rtl/${mutated[$job]}.sv" "$work/${mutated[$job]}_mutant.sv" \
      || fail "cannot apply ${mutant[$job]}"
  fi

  # base case from reset and induction step, one solver process each
  start=$(date +%s)
  status=0
  task=${proof[$job]}
  (cd "$work" && timeout "$time_limit" sby -j 2 -f "$task.sby" base step > sby.log 2>&1) || status=$?
  seconds=$(( $(date +%s) - start ))

  base="unknown"
  step="unknown"
  grep -q "\[${task}_base\] DONE (PASS, rc=0)" "$work/sby.log" && base="pass"
  grep -q "\[${task}_base\] DONE (FAIL" "$work/sby.log" && base="fail"
  if grep -q "\[${task}_step\] summary: engine_0 (smtbmc --induction yices) returned pass for induction" "$work/sby.log" \
    && ! grep -q "\[${task}_step\].*returned FAIL" "$work/sby.log"; then
    step="pass"
  elif grep -q "\[${task}_step\].*returned FAIL for induction" "$work/sby.log"; then
    step="fail"
  fi
  [ "$status" -eq 124 ] && { base="time-out"; step="time-out"; }

  line="$job ${mutant[$job]:-none}: base case $base, induction $step, ${seconds} s"
  echo "$line" | tee -a "$summary"
  grep -h "failed assertion" "$work/sby.log" | sed 's/^.*summary: */  /' | sort -u | tee -a "$summary" || true
  [ "$base" = "pass" ] && [ "$step" = "pass" ] || failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "mutant_proofs: FAIL, see $summary and the sby.log of each job" >&2
  exit 1
fi
echo "mutant_proofs: PASS"
