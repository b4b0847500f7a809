#!/usr/bin/env bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-4}

# The flow's stages stamp their thread count, since runs repeat exactly only at a fixed count, so
# the build keeps the flow's own counts and only the checks take THREADS.
flow_threads=${FLOW_THREADS:-8}
route_threads=${ROUTE_THREADS:-8}
log_dir=build/signoff_all
mkdir -p "$log_dir"
results=()
failed=0

# run one step, keep going on a failure, and note the outcome
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    results+=("pass  $name")
  else
    results+=("FAIL  $name (see $log_dir/$name.log)")
    failed=1
  fi
  tail -n 3 "$log_dir/$name.log"
}

# build both levels to GDS and write their views
step build-aed_tile make final-aed_tile views-aed_tile THREADS="$flow_threads" ROUTE_THREADS="$route_threads"
step build-aed_top make final-aed_top views-aed_top THREADS="$flow_threads" ROUTE_THREADS="$route_threads"
step handoff make handoff THREADS="$flow_threads" ROUTE_THREADS="$route_threads"

# sign-off command at each level
step signoff-aed_tile signoff run signoff/aed_tile.toml -j "$threads" --out build/signoff/aed_tile
step signoff-aed_top signoff run signoff/aed_top.toml -j "$threads" --out build/signoff/aed_top

# the project's own checks
step model-test make model-test
step vectors make vectors-check tile-vectors-check
step plan-points make plan-points
step flat-timing make flat-timing
step reset-xcheck make reset-xcheck
step scan-shift-aed_tile make scan-shift-final-aed_tile
step scan-shift-aed_top make scan-shift-final-aed_top
step targets-aed_tile make check-targets-aed_tile TARGETS_STAGE=6_final
step targets-aed_top make check-targets-aed_top TARGETS_STAGE=6_final

# list the outcome
echo "== summary"
printf '%s\n' "${results[@]}" | tee "$log_dir/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "SIGNOFF ALL: FAIL"
  exit 1
fi
echo "SIGNOFF ALL: PASS"
