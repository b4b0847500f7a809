#!/usr/bin/env bash
# Full sign-off of both levels, the lane enable ECO, and the release bars
#
# Order: the tile is built to GDS and its views written; its whole sign-off run (with --record), its
# release run and its idle power go on in the background while the top is built, since the top reads only
# the tile's views. The top's whole run needs the tile's run to have said PASS (check levels), so it
# waits for it. The lane enable ECO is built from the top's final database beside the top's whole and
# release runs; its own whole and release runs, the hand-off of release 1.3 and the project's own checks
# then go one after the other. Every step's log is in build/signoff_all, and the summary lists each
# step's outcome.

set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-4}

# Placement stamps the flow's thread count (FLOW_THREADS), since runs repeat exactly only at a fixed
# count; the checks take THREADS.
flow_threads=${FLOW_THREADS:-8}
# The top's route ran on 7 threads in the recorded run (R015), the tile's on 8.
tile_route_threads=${TILE_ROUTE_THREADS:-8}
top_route_threads=${TOP_ROUTE_THREADS:-7}
# sign-off runs that go side by side with the top's build or with each other
side_threads=${SIDE_THREADS:-3}
log_dir=build/signoff_all
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
failed=0
start=$(date +%s)

# run one step, note its outcome in a file of its own, so that steps in the background report too
step() {
  local name=$1
  shift
  echo "== $name ($(( $(date +%s) - start )) s)"
  local begin
  begin=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass  $name ($(( $(date +%s) - begin )) s)" > "$log_dir/$name.result"
  else
    echo "FAIL  $name ($(( $(date +%s) - begin )) s, see $log_dir/$name.log)" > "$log_dir/$name.result"
  fi
  tail -n 3 "$log_dir/$name.log"
}

# the tile to GDS, with its views
step build-aed_tile make final-aed_tile views-aed_tile FLOW_THREADS="$flow_threads" ROUTE_THREADS="$tile_route_threads"

# the tile's sign-off in the background: the whole run, recorded, then the release bars, then the power of
# an idle tile, which the lane enable ECO's six-lane power goal reads
(
  step signoff-aed_tile signoff run signoff/aed_tile.toml -j "$side_threads" --record \
    --out build/signoff/aed_tile
  step release-aed_tile signoff run signoff/aed_tile.toml -j "$side_threads" --release \
    --out build/signoff/aed_tile_release
  step power-aed_tile_idle signoff run signoff/aed_tile_idle.toml -j "$side_threads" --only power --record \
    --out build/signoff/aed_tile_idle
) &
tile_runs=$!

# the top to GDS, with its views, and the hand-off views of both levels
# A step that needs the top's final database names it as a make target, so after a failed build it
# would build the top again, or part of it: in run A004 the scan shift check rebuilt it from the tree.
# Those steps are skipped then, and listed as failed.
step build-aed_top make final-aed_top views-aed_top FLOW_THREADS="$flow_threads" ROUTE_THREADS="$top_route_threads"
top_built=0
grep -q '^pass' "$log_dir/build-aed_top.result" && top_built=1
top_step() {
  if [ "$top_built" -eq 1 ]; then
    step "$@"
  else
    echo "== $1 skipped"
    echo "FAIL  $1 (skipped, since build-aed_top failed)" > "$log_dir/$1.result"
  fi
}
wait "$tile_runs"

# the lane enable ECO on release 1.2's final top, in the background beside the top's sign-off
(
  top_step build-lane-enable make lane-enable-final FLOW_THREADS="$flow_threads" ROUTE_THREADS="$top_route_threads"
) &
eco_build=$!

# the top's whole run (recorded), then its release run, then the project's own checks
# Side by side, the three ran the machine (47 GB) out of memory in run A007: the kernel killed two of the
# routing check's OpenROAD sessions (6 GB each) and the power bench's Verilator build, so both runs
# ended in ERROR. The release run's record check also reads the figures that the whole run writes.
top_step signoff-aed_top signoff run signoff/aed_top.toml -j "$threads" --record --out build/signoff/aed_top
top_step release-aed_top signoff run signoff/aed_top.toml -j "$threads" --release \
  --out build/signoff/aed_top_release
wait "$eco_build"

# the ECO's whole run (recorded) and release run, then the hand-off of release 1.3
eco_built=0
grep -q '^pass' "$log_dir/build-lane-enable.result" 2>/dev/null && eco_built=1
eco_step() {
  if [ "$eco_built" -eq 1 ]; then
    step "$@"
  else
    echo "== $1 skipped"
    echo "FAIL  $1 (skipped, since build-lane-enable failed)" > "$log_dir/$1.result"
  fi
}
eco_step signoff-lane-enable signoff run signoff/aed_top_lane_enable.toml -j "$threads" --record \
  --out build/signoff/aed_top_lane_enable
eco_step release-lane-enable signoff run signoff/aed_top_lane_enable.toml -j "$threads" --release \
  --out build/signoff/aed_top_lane_enable_release
eco_step handoff make handoff FLOW_THREADS="$flow_threads" ROUTE_THREADS="$top_route_threads"
# The own checks name the final databases as make targets, so they get the flow's thread count too;
# the top's route count is not stamped.
flow_counts=(FLOW_THREADS="$flow_threads" THREADS="$threads")
(
  step model-test make model-test
  step vectors make vectors-check tile-vectors-check "${flow_counts[@]}"
  step plan-points make plan-points "${flow_counts[@]}"
  top_step flat-timing make flat-timing "${flow_counts[@]}"
  step reset-xcheck make reset-xcheck "${flow_counts[@]}"
  step scan-shift-aed_tile make scan-shift-final-aed_tile "${flow_counts[@]}"
  top_step scan-shift-aed_top make scan-shift-final-aed_top "${flow_counts[@]}"
  step targets-aed_tile make check-targets-aed_tile TARGETS_STAGE=6_final "${flow_counts[@]}"
  top_step targets-aed_top make check-targets-aed_top TARGETS_STAGE=6_final "${flow_counts[@]}"
  top_step eco-wires-mend-aed_top make eco-wires-mend-aed_top "${flow_counts[@]}"
  eco_step eco-wires-lane-enable make eco-wires-lane-enable "${flow_counts[@]}"
  eco_step flat-timing-lane-enable make flat-timing-lane-enable "${flow_counts[@]}"
  eco_step reset-xcheck-lane-enable make reset-xcheck-lane-enable "${flow_counts[@]}"
  eco_step scan-shift-lane-enable make scan-shift-lane-enable "${flow_counts[@]}"
  eco_step targets-lane-enable make check-targets-lane-enable "${flow_counts[@]}"
)

# list the outcome in the order of the steps
echo "== summary ($(( $(date +%s) - start )) s)"
for name in build-aed_tile signoff-aed_tile release-aed_tile power-aed_tile_idle build-aed_top signoff-aed_top \
  release-aed_top build-lane-enable signoff-lane-enable release-lane-enable handoff model-test vectors \
  plan-points flat-timing reset-xcheck scan-shift-aed_tile scan-shift-aed_top targets-aed_tile targets-aed_top \
  eco-wires-mend-aed_top eco-wires-lane-enable flat-timing-lane-enable reset-xcheck-lane-enable scan-shift-lane-enable \
  targets-lane-enable; do
  if [ -f "$log_dir/$name.result" ]; then
    cat "$log_dir/$name.result"
    grep -q '^pass' "$log_dir/$name.result" || failed=1
  else
    echo "FAIL  $name (no outcome)"
    failed=1
  fi
done | tee "$log_dir/summary.txt"
grep -q '^FAIL' "$log_dir/summary.txt" && failed=1
# the verdict lines of the sign-off runs
for name in signoff-aed_tile release-aed_tile power-aed_tile_idle signoff-aed_top release-aed_top \
  signoff-lane-enable release-lane-enable; do
  grep -h '^SIGNOFF' "$log_dir/$name.log" 2>/dev/null | sed "s/^/$name: /"
done | tee -a "$log_dir/summary.txt"
echo "wall time $(( $(date +%s) - start )) s" | tee -a "$log_dir/summary.txt"
if [ "$failed" -ne 0 ]; then
  echo "SIGNOFF ALL: FAIL"
  exit 1
fi
echo "SIGNOFF ALL: PASS"
