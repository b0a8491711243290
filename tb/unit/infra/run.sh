#!/usr/bin/env bash
# Build and run the infrastructure unit tests with Verilator
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/infra
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
mkdir -p "$build"

declare -A sources=(
  [tb_sram_1p]="$root/rtl/vdec_sram_1p512x64.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  [tb_sram_2p]="$root/rtl/vdec_sram_2p512x32.sv $root/rtl/vdec_sram_2p256x32.sv $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  [tb_sync]="$root/rtl/vdec_sync2.sv $root/rtl/vdec_rstsync.sv $root/rtl/vdec_clkgate.sv $cells"
  [tb_regs]="$root/rtl/vdec_pkg.sv $root/rtl/vdec_sync2.sv $root/rtl/vdec_regs.sv"
  [tb_top]="$root/rtl/vdec_pkg.sv $(ls "$root"/rtl/*.sv | grep -v vdec_pkg.sv) $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells"
  [tb_bist]="$root/rtl/vdec_pkg.sv $root/rtl/vdec_bist.sv $root/rtl/vdec_pbuf.sv $root/rtl/vdec_pbuf_queue.sv $root/rtl/vdec_pbuf_score.sv $root/rtl/vdec_pbuf_arb.sv $root/rtl/vdec_pbuf_pair.sv $root/rtl/vdec_sram_1p512x64.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_sram_1p tb_sram_2p tb_sync tb_regs tb_bist tb_top)
fi

failed=0
for test in "${tests[@]}"; do
  if [ -z "${sources[$test]+set}" ]; then
    echo "FAIL $test: unknown test"
    failed=1
    continue
  fi
  log=$build/$test.log
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-WIDTHTRUNC \
      --timescale 1ns/1ps -DFUNCTIONAL --top-module "$test" \
      --Mdir "$build/$test" -o "$test" \
      "$root/tb/unit/infra/$test.sv" ${sources[$test]} > "$log" 2>&1; then
    echo "FAIL $test: build, see $log"
    failed=1
    continue
  fi
  if "$build/$test/$test" >> "$log" 2>&1 && grep -q "^PASS $test" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test, see $log"
    grep "FAIL" "$log" | head -20
    failed=1
  fi
done
exit $failed
