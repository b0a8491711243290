#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
: "${RTL:?}" "${WORK:?}" "${BAD_FILE:=}" "${BAD_REGISTER:=}"
: "${KIT:=$PDK_ROOT/ihp-sg13g2/libs.ref}" "${TIMEOUT:=300}"

fail() {
  echo "RESET-X FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$RTL/vdec_top.sv" ] || fail "no vdec_top.sv in $RTL"
rm -rf "$WORK"
mkdir -p "$WORK"

# Kit models: the SRAMs the RTL names, and the cells for its clock gate
models=()
for macro in $(grep -oh 'RM_IHPSG13_\w*' "$RTL"/*.sv | sort -u); do
  [ -f "$KIT/sg13g2_sram/verilog/$macro.v" ] || fail "no model for $macro"
  models+=("$KIT/sg13g2_sram/verilog/$macro.v")
done
models+=("$KIT"/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral*.v)
models+=("$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v")

# Icarus on the RTL as written, for the record only
sources_of() {
  echo "$1/vdec_pkg.sv"
  ls "$1"/*.sv | grep -v '/vdec_pkg.sv$'
}
if iverilog -g2012 -DFUNCTIONAL -s vdec_top -o /dev/null $(sources_of "$RTL") "${models[@]}" \
    > "$WORK/compile_original.log" 2>&1; then
  echo "RTL as written: compiles in Icarus"
else
  places=$(grep -v 'ifnone\|constant selects' "$WORK/compile_original.log" | grep -o '^[^: ]*\.sv:[0-9]*' | sort -u | wc -l)
  echo "RTL as written: Icarus stops on $places lines (see compile_original.log), so a rewritten copy is simulated"
fi

# A copy of the RTL that Icarus can elaborate
python3 "$here/icarus_rtl.py" "$RTL" "$WORK/rtl" | tee "$WORK/rewrites.txt" || fail "RTL copy"

# The bad input: one register loses its reset
if [ -n "$BAD_REGISTER" ]; then
  target=$WORK/rtl/$BAD_FILE
  [ -f "$target" ] || fail "no $BAD_FILE in the RTL"
  cp "$target" "$WORK/original.sv"
  sed -i -E "/if \(!\w*rst_n\) begin/,/end else/{/^\s*$BAD_REGISTER <= [^;]+;\s*$/d}" "$target"
  removed=$(diff "$WORK/original.sv" "$target" | grep -c '^<' || true)
  [ "$removed" = 1 ] || fail "removing the reset of $BAD_REGISTER changed $removed lines of $BAD_FILE"
  echo "reset removed: $(diff "$WORK/original.sv" "$target" | grep '^<' | sed 's/^< *//') ($BAD_FILE)"
fi

sources=($(sources_of "$WORK/rtl"))

# Icarus notes every ifnone path of the kit cells and many selects in always_comb,
# and those notes are kept out of compile.log. It takes no concurrent
# assertion, so those the RTL checks in other simulators are left out.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s reset_x_tb -o "$WORK/sim.vvp" "${sources[@]}" "$here/reset_x_tb.sv" "${models[@]}" \
  > "$WORK/compile.raw" 2>&1 \
  || { grep -v 'ifnone\|constant selects' "$WORK/compile.raw" | head -20; fail "the RTL does not compile in Icarus"; }
grep -v 'ifnone with an edge-sensitive path\|constant selects in always_' "$WORK/compile.raw" > "$WORK/compile.log" || true

timeout "$TIMEOUT" vvp -n "$WORK/sim.vvp" > "$WORK/sim.log" 2>&1 || { tail -5 "$WORK/sim.log"; fail "vvp stopped or timed out"; }
grep '^RESET-X' "$WORK/sim.log"
grep -q '^RESET-X PASS' "$WORK/sim.log"
