#!/usr/bin/env bash
# Every level from the committed sources to GDS, the sign-off command at both
# levels, then the project's own checks. Each step runs even when an earlier
# one missed, so that one run lists every result; the exit status is non-zero
# when any step failed.
set -u
cd "$(dirname "$0")/.."
cores=${FLOW_CORES:-8}
idwt_jobs=${IDWT_SIGNOFF_JOBS:-4}
out=${SIGNOFF_OUT:-build/signoff}
mkdir -p "$out/logs"
summary=$out/summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/logs/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-20s %-4s %6d s  %s\n' "$name" "$result" $((SECONDS - start)) "$out/logs/$name.log" | tee -a "$summary"
}

git rev-parse HEAD | sed 's/^/commit /' | tee -a "$summary"

# Partition
step idwt-flow make rtl-snapshot idwt-synth idwt-route idwt-final FLOW_CORES="$cores"
step idwt-views make idwt-abstract FLOW_CORES="$cores"

# The partition's sign-off run and the B stepping's partition ECO go beside
# the top's flow, which only reads the partition's A views and GDS; their
# summary lines are written when they end. The top's levels check reads
# the partition's report, so the top's run waits.
b_cores=${B_FLOW_CORES:-4}
step signoff-idwt signoff run signoff/vdec_idwt.toml --out "$out/idwt" -j "$idwt_jobs" &
idwt_pid=$!
(
  step idwt-b make idwt-b FLOW_CORES="$b_cores"
  step signoff-idwt-b signoff run signoff/vdec_idwt_b.toml --out "$out/idwt_b" -j "$idwt_jobs"
) &
idwt_b_pid=$!

# Top, on the partition's final views
step top-flow make top-synth top-route top-final FLOW_CORES="$cores"
wait "$idwt_pid"

# Sign-off command at the top
step signoff-top signoff run signoff/vdec_top.toml --out "$out/top" -j "$cores"

# B stepping's top, on the B partition's views
wait "$idwt_b_pid"
step top-b make top-b FLOW_CORES="$cores"
step signoff-top-b signoff run signoff/vdec_top_b.toml --out "$out/top_b" -j "$cores"

# Own checks, each with its deliberately spoilt input
step flat-timing make flat-timing
step flat-timing-bad make flat-timing-bad
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-bad
step reset-x make reset-x
step reset-x-bad make reset-x-bad
step hold-area make hold-area
step hold-area-bad make hold-area-bad
step outline make outline
step outline-bad make outline-bad
step floorplan make floorplan-top
step floorplan-bad make floorplan-top-bad
step antenna-strict make antenna-strict
step antenna-strict-bad make antenna-strict-bad
step antenna-strict-idwt make antenna-strict ANTENNA_GDS=build/flow/vdec_idwt/results/6_final.gds ANTENNA_TOP=vdec_idwt

# The same own checks on the B stepping's layouts, and the ECO's cells
B=build/flow
b_work=LAYOUT_WORK=build/layout_checks_b
flat_b=(FLAT_CONFIG=signoff/vdec_top_b.toml FLAT_IDWT_CONFIG=signoff/vdec_idwt_b.toml
  FLAT_TOP_NETLIST=$out/top_b/layout/final.v FLAT_IDWT_NETLIST=$out/idwt_b/layout/final.v
  FLAT_TOP_SPEF=$out/top_b/parasitics/typ_1p20V_25C.spef FLAT_IDWT_SPEF=$out/idwt_b/parasitics/typ_1p20V_25C.spef
  FLAT_IDWT_VIEWS=$B/vdec_idwt_b/results)
step flat-timing-b make flat-timing $b_work "${flat_b[@]}"
step flat-timing-b-bad make flat-timing-bad-hold $b_work "${flat_b[@]}"
step scan-shift-b make scan-shift SIM_WORK=build/sim_checks_b \
  SCAN_TOP_ODB=$B/vdec_top_b/results/6_final.odb SCAN_IDWT_ODB=$B/vdec_idwt_b/results/6_final.odb
step hold-area-b make hold-area $b_work \
  HOLD_ODBS="$B/vdec_top_b/results/6_final.odb $B/vdec_idwt_b/results/6_final.odb"
# The outline's flat utilization counts A's synthesis, which B keeps
step outline-b make outline $b_work OUTLINE_ODB=$B/vdec_top_b/results/6_final.odb \
  OUTLINE_REPORTS=$B/vdec_top/reports OUTLINE_IDWT_VIEWS=$B/vdec_idwt_b/results
floorplan_b=(FLOORPLAN_ODB=$B/vdec_top_b/results/6_final.odb FLOORPLAN_REPORTS=$B/vdec_top/reports
  FLOORPLAN_IDWT_VIEWS=$B/vdec_idwt_b/results)
step floorplan-b make floorplan-top $b_work "${floorplan_b[@]}"
# B's spoilt copy takes a codestream pin off the west edge
step floorplan-b-bad make floorplan-top-bad $b_work "${floorplan_b[@]}" FLOORPLAN_BAD_PIN=cs_valid
step eco-cells make eco-cells
step eco-cells-bad make eco-cells-bad
step antenna-strict-b make antenna-strict $b_work ANTENNA_GDS=$B/vdec_top_b/results/6_final.gds
step antenna-strict-idwt-b make antenna-strict $b_work ANTENNA_GDS=$B/vdec_idwt_b/results/6_final.gds ANTENNA_TOP=vdec_idwt

grep -q '^[^ ]* *FAIL ' "$summary" && failed=1
[ "$failed" = 0 ] && echo "make signoff: every step passed" | tee -a "$summary" \
  || echo "make signoff: some steps failed, see $summary" | tee -a "$summary"
exit "$failed"
