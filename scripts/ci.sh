#!/usr/bin/env bash
# Mantaro-AED CI steps

set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
times=()
start_all=$(date +%s)

# run one step, time it, and stop at the first failure
step() {
  local name=$1
  shift
  echo "== $name"
  local start
  start=$(date +%s)
  if ! "$@" 2>&1 | tee "$log_dir/$name.log"; then
    echo "CI FAIL: step $name failed (see $log_dir/$name.log)"
    exit 1
  fi
  times+=("$(printf '%-28s %6d s' "$name" $(( $(date +%s) - start )))")
}

# run steps side by side, print each one's log when all have ended, and stop if any failed
side_by_side() {
  local name
  # the runs share the machine: each takes half of the thread count
  local side_threads=$(( (threads + 1) / 2 ))
  for name in "$@"; do
    rm -f "$log_dir/$name.rc"
    (
      begin=$(date +%s)
      make "$name" THREADS="$side_threads" > "$log_dir/$name.log" 2>&1
      echo "$? $(( $(date +%s) - begin ))" > "$log_dir/$name.rc"
    ) &
  done
  wait
  local failed=0 rc seconds
  for name in "$@"; do
    echo "== $name"
    cat "$log_dir/$name.log"
    read -r rc seconds < "$log_dir/$name.rc" || { rc=1; seconds=0; }
    times+=("$(printf '%-28s %6d s' "$name" "$seconds")")
    if [ "$rc" -ne 0 ]; then
      echo "CI FAIL: step $name failed (see $log_dir/$name.log)"
      failed=1
    fi
  done
  [ "$failed" -eq 0 ] || exit 1
}

set -o pipefail
step bad-inputs make check-floorplan-bad check-targets-selftest reset-xcheck-selftest shift-hold-selftest eco-driver-selftest THREADS="$threads"
# The sign-off bench, coverage, the mutants and the lane enable ECO's bench are sign-off runs, each in a
# folder of its own, that read the sources only; they go side by side, before the flow writes its databases.
side_start=$(date +%s)
side_by_side bench coverage mutants bench-lane-enable
times+=("$(printf '%-28s %6d s' "bench+coverage+mutants+lane" $(( $(date +%s) - side_start )))")
step place-aed_tile make place-aed_tile THREADS="$threads"
step synth-aed_top make views-aed_tile synth-aed_top THREADS="$threads"
step place-aed_top make place-aed_top THREADS="$threads"
step early make early THREADS="$threads"
step floorplan-checks make check-floorplan scan-chains-selftest THREADS="$threads"
step lef-selftest make build/aed_top/aed_top.lef check-handoff-lef-selftest integration-figures-selftest THREADS="$threads"
step targets-aed_tile make check-targets-aed_tile TARGETS_STAGE=4_place THREADS="$threads"
step scan-shift-selftest make scan-shift-selftest THREADS="$threads"

# list the step times
echo "== step times"
printf '%s\n' "${times[@]}" | tee "$log_dir/times.txt"
printf '%-28s %6d s\n' total $(( $(date +%s) - start_all )) | tee -a "$log_dir/times.txt"
echo "CI PASS"
