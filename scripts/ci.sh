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

set -o pipefail
step bad-inputs make check-floorplan-bad check-targets-selftest reset-xcheck-selftest THREADS="$threads"
step bench make bench THREADS="$threads"
step coverage make coverage THREADS="$threads"
step mutants make mutants THREADS="$threads"
step place-aed_tile make place-aed_tile THREADS="$threads"
step synth-aed_top make views-aed_tile synth-aed_top THREADS="$threads"
step early make early THREADS="$threads"
step place-aed_top make place-aed_top THREADS="$threads"
step floorplan-checks make check-floorplan scan-chains-selftest THREADS="$threads"
step lef-selftest make build/aed_top/aed_top.lef check-handoff-lef-selftest THREADS="$threads"
step targets-aed_tile make check-targets-aed_tile TARGETS_STAGE=4_place THREADS="$threads"
step scan-shift-selftest make scan-shift-selftest THREADS="$threads"

# list the step times
echo "== step times"
printf '%s\n' "${times[@]}" | tee "$log_dir/times.txt"
printf '%-28s %6d s\n' total $(( $(date +%s) - start_all )) | tee -a "$log_dir/times.txt"
echo "CI PASS"
