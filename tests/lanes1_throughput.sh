#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/lanes1}
jobs=${BUILD_JOBS:-4}

fail() {
  echo "lanes1_throughput: $*" >&2
  exit 1
}

# tools and inputs
command -v verilator >/dev/null || fail "verilator is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=(
  RM_IHPSG13_1P_2048x64_c2_bm_bist.v
  RM_IHPSG13_1P_core_behavioral_bm_bist.v
  RM_IHPSG13_2P_1024x32_c2_bm_bist.v
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for model in "${sram_models[@]}"; do
  [ -f "$srams/$model" ] || fail "missing $srams/$model"
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/obj"

# package copy with one lane
sed -E 's/^( *parameter int LANES = )2;/\11;/' "$root/rtl/pcc_pkg.sv" > "$out/pcc_pkg.sv"
grep -Eq '^ *parameter int LANES = 1;' "$out/pcc_pkg.sv" || fail "cannot set LANES = 1 in the package copy"

# the five kit cells that the RTL instantiates
cat > "$out/cells.sv" <<'EOF'
module sg13g2_buf_2 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_nand2_2 (output wire Y, input wire A, input wire B);
  assign Y = ~(A & B);
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_dllrq_1 (output logic Q, input wire D, input wire GATE_N, input wire RESET_B);
  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# sources from the design description, with the package swapped
sources=$out/sources.f
{
  echo "$out/cells.sv"
  for model in "${sram_models[@]}"; do
    echo "$srams/$model"
  done
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/design.json" |
    sed -e "s|^|$root/|" -e "s|^$root/rtl/pcc_pkg.sv\$|$out/pcc_pkg.sv|"
} > "$sources"
grep -q "^$out/pcc_pkg.sv\$" "$sources" || fail "rtl/pcc_pkg.sv is not in the design's file list"

# build
(
  cd "$root"
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module deutzia_pcc_tb \
    -Itb -Imodel -Irtl --Mdir "$out/obj" -o bench -f "$sources"
) > "$out/build.log" 2>&1 || fail "build failed, see $out/build.log"
[ -x "$out/obj/bench" ] || fail "no bench binary after the build"

# samples every 34 cycles against a 66-cycle slot, so the run must fail on overruns and nothing else
log=$out/workload.log
status=0
(cd "$root" && timeout 600 "$out/obj/bench" +test=workload +period_ns=11.764) > "$log" 2>&1 || status=$?
[ "$status" -lt 124 ] || fail "bench crashed or timed out (status $status), see $log"

last=$(grep -v '^- ' "$log" | tail -n 1)
overruns=$(awk '$1 == "FIGURE" && $2 == "overruns" { print $3 }' "$log")
mismatches=$(sed -nE 's/^[0-9]+ errors, ([0-9]+) sample mismatches$/\1/p' "$log")
[ "$last" = "BENCH FAIL" ] || fail "the run did not fail (last line '$last'), see $log"
grep -q 'watchdog expired' "$log" && fail "the run hit the watchdog, see $log"
[[ $overruns =~ ^[0-9]+$ ]] || fail "no overrun figure in $log"
[ "$overruns" -gt 0 ] || fail "the run failed with no overruns, see $log"
[ "$mismatches" = "0" ] || fail "cancelled samples differ from the model, see $log"
others=$(grep '^ERROR' "$log" | grep -v -e 'overruns in the workload' -e 'after the workload: STATUS' || true)
[ -z "$others" ] || fail "the run failed for other reasons as well: $others"
grep -q 'overruns in the workload' "$log" || fail "no overrun error in $log"

echo "lanes1_throughput: pass, one lane fails the workload with $overruns overruns"

# the DELAY clamp and host tap reads with samples one slot apart, which must pass with one lane
for test in delay_clamp tap_full_rate; do
  log=$out/$test.log
  status=0
  (cd "$root" && timeout 600 "$out/obj/bench" +test=$test +period_ns=11.764) > "$log" 2>&1 || status=$?
  [ "$status" -lt 124 ] || fail "$test crashed or timed out (status $status), see $log"
  last=$(grep -v '^- ' "$log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || fail "$test failed with one lane (last line '$last'), see $log"
  echo "lanes1_throughput: $test passes with one lane"
done
