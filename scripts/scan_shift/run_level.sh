#!/usr/bin/env bash
# One scan shift simulation: netlists, models, Icarus, trace check
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
: "${LABEL:?}" "${WORK:?}" "${TOP:?}" "${CHAINS:?}" "${ODB:=}" "${NETLIST:=}"
: "${INNER_ODB:=}" "${INNER_NETLIST:=}" "${STANDIN:=}" "${STANDIN_CHAINS:=}" "${BREAK:=0}"
: "${KIT:=$PDK_ROOT/ihp-sg13g2/libs.ref}" "${TIMEOUT:=900}" "${MARGIN:=64}"

fail() {
  echo "SCAN FAIL $LABEL: $*"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$CHAINS" ] || fail "no chain file $CHAINS"
rm -rf "$WORK"
mkdir -p "$WORK"

# Netlist of a level, given or written from its database
netlist_of() {
  local name=$1 odb=$2 netlist=$3
  if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    cp "$netlist" "$WORK/$name.v"
    : > "$WORK/$name.pins"
  else
    [ -f "$odb" ] || fail "no database $odb"
    SCAN_ODB=$odb SCAN_NETLIST=$WORK/$name.v SCAN_MACRO_PINS=$WORK/$name.pins \
      openroad -no_init -no_splash -exit -threads 1 "$here/write_netlist.tcl" > "$WORK/$name.netlist.log" 2>&1 \
      || fail "write_verilog on $odb, see $WORK/$name.netlist.log"
  fi
}

netlist_of outer "$ODB" "$NETLIST"
netlists=(--netlist "$WORK/outer.v")
if [ -n "$INNER_ODB$INNER_NETLIST" ]; then
  netlist_of inner "$INNER_ODB" "$INNER_NETLIST"
  netlists+=(--netlist "$WORK/inner.v")
fi

# A deliberately broken chain for the -bad target
if [ "$BREAK" = 1 ]; then
  python3 "$here/break_chain.py" "$WORK/outer.v" "$WORK/outer.broken.v" | tee "$WORK/broken.txt" \
    || fail "could not break a chain"
  mv "$WORK/outer.broken.v" "$WORK/outer.v"
fi

standin=()
if [ -n "$STANDIN" ]; then
  [ -s "$WORK/outer.pins" ] || fail "the stand-in needs the macro pins, which only a database gives"
  [ -f "$STANDIN_CHAINS" ] || fail "no chain file $STANDIN_CHAINS for the stand-in"
  standin=(--standin "$STANDIN" --standin-pins "$WORK/outer.pins" --standin-chains "$STANDIN_CHAINS")
fi

python3 "$here/prepare.py" "${netlists[@]}" --top "$TOP" --chains "$CHAINS" "${standin[@]}" \
  --cells "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" --udp "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  --sram-dir "$KIT/sg13g2_sram/verilog" --margin "$MARGIN" --out "$WORK" | tee "$WORK/prepare.log" \
  || fail "prepare, see $WORK/prepare.log"

# Icarus warns once for every ifnone path in the kit models; those lines are dropped from the log
iverilog -g2012 -DFUNCTIONAL -o "$WORK/sim.vvp" -I "$WORK" -c "$WORK/sources.f" "$here/scan_shift_tb.sv" \
  > "$WORK/compile.raw" 2>&1 || { grep -v ifnone "$WORK/compile.raw" | head -20; fail "iverilog"; }
grep -v 'ifnone with an edge-sensitive path' "$WORK/compile.raw" > "$WORK/compile.log" || true

start=$SECONDS
timeout "$TIMEOUT" vvp -n "$WORK/sim.vvp" +trace="$WORK/trace.txt" > "$WORK/sim.log" 2>&1 \
  || fail "vvp stopped or timed out after $((SECONDS - start)) s, see $WORK/sim.log"
echo "simulation: $((SECONDS - start)) s"

python3 "$here/check_trace.py" "$WORK/trace.txt" "$WORK/expected.txt" --label "$LABEL" --margin "$MARGIN" \
  | tee "$WORK/check.txt"
