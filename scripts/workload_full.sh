#!/usr/bin/env bash
# Workload run of the top-level testbench on a generated case, outside CI
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
: "${WORK:?}" "${CASE:=workload_1080}" "${JOBS:=3}" "${PERIOD_NS:=8.333}" "${PYTHON:=python3}"
: "${KIT:=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref}"

fail() {
  echo "WORKLOAD FAIL: $*"
  exit 1
}

for tool in verilator "$PYTHON" /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)
cd "$root"

# Case
rm -rf "$WORK/cases/$CASE"
"$PYTHON" tests/gen_cases.py --out "$WORK/cases" "$CASE" || fail "case $CASE not generated"

# The kit's model of the clock-gate cell does not work in Verilator, so the
# build takes this stand-in, written here and not kept in the repository
cat > "$WORK/sg13g2_slgcp_1.v" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
  logic open_state;
  always @(CLK or GATE or SCE) if (!CLK) open_state <= GATE | SCE;
  assign GCLK = CLK & open_state;
endmodule
EOF

# RTL at another lane count (LANES), from a copy with N_LANES changed in the package
rtl=rtl
if [ -n "${LANES:-}" ]; then
  rtl=$WORK/rtl
  rm -rf "$rtl"
  cp -r rtl "$rtl"
  sed -i "s/localparam int N_LANES = [0-9]*;/localparam int N_LANES = $LANES;/" "$rtl/vdec_pkg.sv"
  grep -q "localparam int N_LANES = $LANES;" "$rtl/vdec_pkg.sv" || fail "N_LANES not set in $rtl"
fi

# Bench, with arrays for a 1920 x 1080 picture. Verilator skips the build
# when no source has changed since the last one.
sram=$KIT/sg13g2_sram/verilog
models=()
for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  [ -f "$sram/$model.v" ] || fail "no model $sram/$model.v"
  models+=("$sram/$model.v")
done
started=$SECONDS
verilator --binary -j "$JOBS" --threads 1 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -GMAX_WORDS=262144 -GMAX_BEATS=1048576 \
  --Mdir "$WORK/obj" --top-module vdec_tb -o bench -I"$rtl" \
  "$rtl/vdec_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/vdec_pkg.sv$') "$WORK/sg13g2_slgcp_1.v" \
  "${models[@]}" tb/vdec_tb.sv > "$WORK/build.log" 2>&1 \
  || { tail -20 "$WORK/build.log"; fail "bench build, see $WORK/build.log"; }
echo "bench built in $((SECONDS - started)) s: $WORK/obj/bench"

# Run, from the repository root as the bench expects
log=$WORK/$CASE.log
/usr/bin/time -v -o "$WORK/$CASE.time" "$WORK/obj/bench" +test=workload +case="$CASE" \
  +case_folder="$WORK/cases" +period_ns="$PERIOD_NS" > "$log" 2>&1 || true
grep -E '^(case |FIGURE |BENCH )' "$log" || true
grep -E 'Elapsed \(wall clock\)|Maximum resident set size' "$WORK/$CASE.time" || fail "no time report for the run"

# Verdict. The bench fails a run below 2,500 itself, but the figure is read
# here too, so that a run that printed none cannot pass. Verilator's own
# report lines start with "- " and follow the bench's last line.
rate=$(sed -n 's/^FIGURE out_samples_per_kcycle \([0-9]*\)$/\1/p' "$log")
[ -n "$rate" ] || fail "$CASE printed no out_samples_per_kcycle, see $log"
last=$(grep -v '^- ' "$log" | tail -1)
[ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" || fail "$CASE did not pass, see $log"
[ "$rate" -ge 2500 ] || fail "$CASE sustains $rate samples per 1,000 cycles, at least 2,500 are required"
echo "WORKLOAD PASS $CASE: $rate samples per 1,000 cycles"
