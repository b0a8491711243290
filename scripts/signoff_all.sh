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

# The partition's sign-off run goes beside the top's flow, which only reads
# the partition's views and GDS; its summary line is written when it ends.
# The top's levels check reads the partition's report, so the top's run waits.
step signoff-idwt signoff run signoff/vdec_idwt.toml --out "$out/idwt" -j "$idwt_jobs" &
idwt_pid=$!

# Top, on the partition's final views
step top-flow make top-synth top-route top-final FLOW_CORES="$cores"
wait "$idwt_pid"

# Sign-off command at the top
step signoff-top signoff run signoff/vdec_top.toml --out "$out/top" -j "$cores"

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

grep -q '^[^ ]* *FAIL ' "$summary" && failed=1
[ "$failed" = 0 ] && echo "make signoff: every step passed" | tee -a "$summary" \
  || echo "make signoff: some steps failed, see $summary" | tee -a "$summary"
exit "$failed"
