#!/usr/bin/env bash
# Build the unpacker and dequantizer test once, then run every case
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unpack
here=$root/tb/unit/unpack
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources="$root/rtl/vdec_pkg.sv $root/rtl/vdec_sram_2p512x32.sv
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $root/rtl/vdec_unpack_fetch.sv $root/rtl/vdec_unpack_count.sv $root/rtl/vdec_unpack_data.sv
  $root/rtl/vdec_unpack.sv $root/rtl/vdec_dequant.sv $here/tb_unpack.sv"

if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-WIDTHTRUNC \
    --assert --timescale 1ns/1ps -DFUNCTIONAL --top-module tb_unpack \
    --Mdir "$build/obj" -o tb_unpack $sources > "$build/build.log" 2>&1; then
  echo "FAIL build, see $build/build.log"
  exit 1
fi

# name, width, generator options, simulator options
cases=(
  "w64 64 --pictures=3 --precincts=3 --slice=2 +bist"
  "w128 128 --pictures=2 --precincts=4 --slice=3 +bist"
  "w192 192 --pictures=2 --precincts=3 --slice=1 +bist"
  "w640 640 --pictures=1 --precincts=4 --slice=2 +bist"
  "w1920 1920 --pictures=1 --precincts=3 --slice=2 +bist"
  "lossless 256 --style=lossless --precincts=3 +bist"
  "max 1920 --style=max --precincts=2 +bist"
  "starve 640 --precincts=3 --seed=8 +word_rate=35 +seed=8"
  "fast 1920 --precincts=6 --slice=3 +stall=0"
  "fast_max 1920 --style=max --precincts=3 +stall=0"
  "count_range 128 --fault=count_range +prelude"
  "count_ones 128 --fault=count_ones +prelude"
  "count_ones_last 128 --fault=count_ones_last +prelude"
  "count_ones_last_2 192 --fault=count_ones_last --seed=2 +prelude"
  "count_ones_last_3 640 --fault=count_ones_last --seed=3 +prelude"
  "count_ones_next 128 --fault=count_ones_next +prelude"
  "count_ones_next_2 192 --fault=count_ones_next --seed=2 +prelude"
  "count_ones_next_3 640 --fault=count_ones_next --seed=3 +prelude"
  "count_long 128 --fault=count_long +prelude"
  "count_short 128 --fault=count_short +prelude"
  "data_long 128 --fault=data_long +prelude"
  "data_long_2 192 --fault=data_long --seed=2 +prelude"
  "data_long_3 192 --fault=data_long --seed=3 +prelude"
  "data_short 128 --fault=data_short +prelude"
  "data_unused 128 --fault=data_unused +prelude"
  "data_short_wide 1920 --fault=data_short --seed=5 +prelude"
  "abort_a 192 --fault=abort --prelude-width=640 --seed=3 +prelude +prelude_width=640 +seed=3 +bist"
  "abort_b 1920 --fault=abort --prelude-width=64 --seed=4 +prelude +prelude_width=64 +seed=4"
  "abort_c 128 --fault=abort --seed=6 +prelude +seed=6"
  "abort_d 640 --fault=abort --prelude-width=1920 --seed=7 +prelude +prelude_width=1920 +seed=7 +bist"
)

failed=0
for entry in "${cases[@]}"; do
  read -r name width rest <<< "$entry"
  gen=()
  sim=()
  for word in $rest; do
    case $word in
      --*) gen+=("$word") ;;
      *) sim+=("$word") ;;
    esac
  done
  out=$build/$name
  log=$build/$name.log
  if ! python3 "$here/gen_vectors.py" --out "$out" --width "$width" "${gen[@]}" > "$log" 2>&1; then
    echo "FAIL $name: generator, see $log"
    failed=1
    continue
  fi
  "$build/obj/tb_unpack" +dir="$out" +width="$width" "${sim[@]}" >> "$log" 2>&1
  if grep -q "^PASS tb_unpack" "$log"; then
    echo "PASS $name ($(grep '^groups' "$log"))"
  else
    echo "FAIL $name, see $log"
    grep "FAIL" "$log" | head -5
    failed=1
  fi
done
exit $failed
