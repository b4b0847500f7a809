#!/usr/bin/env bash
# Flat timing across the hierarchy

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/flat_timing.sh [options] [TOP_NETLIST [TOP_SPEF]]

TOP_NETLIST  routed netlist of aed_top (default build/aed_top/6_final.v)
TOP_SPEF     extracted SPEF of aed_top (default build/aed_top/6_final.spef)

Paths are relative to the project's root.

  --tile-netlist FILE  routed netlist of aed_tile (default build/aed_tile/6_final.v)
  --tile-spef-ss FILE  SPEF of aed_tile at SS (default build/aed_tile/parasitics_ss.spef)
  --tile-spef-ff FILE  SPEF of aed_tile at FF (default build/aed_tile/parasitics_ff.spef)
  --sdc FILE           constraints (default constraints/aed_top.sdc)
  --runs LIST          mode:corner pairs (default "func:ss shift:ss func:ff shift:ff")
  --out DIR            build folder (default build/flat_timing)
  --timeout SECONDS    limit for each timer session (default 1800)
  --keep-going         time the design even when parasitics are missing
EOF
}

cd "$(dirname "$0")/.."

top_netlist=build/aed_top/6_final.v
top_spef=build/aed_top/6_final.spef
tile_netlist=build/aed_tile/6_final.v
tile_spef_ss=build/aed_tile/parasitics_ss.spef
tile_spef_ff=build/aed_tile/parasitics_ff.spef
sdc=constraints/aed_top.sdc
runs="func:ss shift:ss func:ff shift:ff"
out=build/flat_timing
session_timeout=1800
keep_going=0
expected_tiles=12
parallel=4

# read the options
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef-ss) tile_spef_ss=$2; shift 2 ;;
    --tile-spef-ff) tile_spef_ff=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --runs) runs=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) session_timeout=$2; shift 2 ;;
    --keep-going) keep_going=1; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; echo "FLAT TIMING FAIL"; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -ge 1 ] && top_netlist=${positional[0]}
[ ${#positional[@]} -ge 2 ] && top_spef=${positional[1]}
if [ ${#positional[@]} -gt 2 ]; then
  usage
  echo "FLAT TIMING FAIL"
  exit 2
fi

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

verdict() {
  if [ $failures -gt 0 ]; then
    echo "flat timing: $failures failures, see $out"
    echo "FLAT TIMING FAIL"
    exit 1
  fi
  echo "FLAT TIMING PASS"
  exit 0
}

# clear this script's own outputs only, so that other files in the build folder stay
mkdir -p "$out"
rm -rf "$out"/{func,shift}_{ss,ff} "$out/summary.txt" "$out/aed_tile.v" "$out/aed_top.v"
echo "flat timing: top $top_netlist, $top_spef"
echo "flat timing: tile $tile_netlist, $tile_spef_ss (ss), $tile_spef_ff (ff)"
echo "flat timing: constraints $sdc, runs $runs"

# check the inputs
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$sdc" flow/common/platform.tcl \
    scripts/flat_timing.tcl; do
  [ -s "$file" ] || fail "missing file $file"
done
for run in $runs; do
  mode=${run%%:*}
  corner=${run#*:}
  case "$run" in
    func:ss|func:ff|shift:ss|shift:ff) ;;
    *) fail "unknown run $run"; continue ;;
  esac
  spef_variable=tile_spef_$corner
  [ -s "${!spef_variable}" ] || fail "missing file ${!spef_variable}"
done
command -v sta > /dev/null || fail "sta is not on PATH"
[ $failures -eq 0 ] || verdict

# check that each SPEF names its design
spef_design() {
  head -c 4096 "$1" | sed -n 's/^\*DESIGN "\(.*\)"/\1/p' | head -1
}
[ "$(spef_design "$top_spef")" = aed_top ] || fail "$top_spef is not a SPEF of aed_top"
for run in $runs; do
  spef_variable=tile_spef_${run#*:}
  [ "$(spef_design "${!spef_variable}")" = aed_tile ] || fail "${!spef_variable} is not a SPEF of aed_tile"
done
[ $failures -eq 0 ] || verdict

# Drop the fillers and tap cells, which have no Liberty view and no connection, so that the link
# can refuse every other unknown cell.
physical_only='^\s*(FILLER_ASAP7_75t_L|FILLERxp5_ASAP7_75t_L|TAPCELL_ASAP7_75t_L) \S+ \(\);$'
echo "flat timing: dropping fillers and tap cells from the netlists"
grep -Ev "$physical_only" "$tile_netlist" > "$out/aed_tile.v" || fail "could not read $tile_netlist"
grep -Ev "$physical_only" "$top_netlist" > "$out/aed_top.v" || fail "could not read $top_netlist"
[ $failures -eq 0 ] || verdict

# start one timer session
start_run() {
  local mode=$1 corner=$2
  local run_dir=$out/${mode}_$corner
  local spef_variable=tile_spef_$corner
  mkdir -p "$run_dir"
  echo "flat timing: starting $mode at $corner"
  (
    started=$(date +%s)
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$run_dir FLAT_TILES=$expected_tiles \
      FLAT_TILE_NETLIST=$out/aed_tile.v FLAT_TOP_NETLIST=$out/aed_top.v \
      FLAT_TILE_SPEF=${!spef_variable} FLAT_TOP_SPEF=$top_spef FLAT_SDC=$sdc \
      FLAT_KEEP_GOING=$keep_going \
      timeout -k 30 "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
      2>&1 | tee "$run_dir/sta.log" | sed -nu "s/^step /flat timing: $mode $corner: /p"
    echo "${PIPESTATUS[0]}" > "$run_dir/status"
    echo $(( $(date +%s) - started )) > "$run_dir/seconds"
    echo "flat timing: $mode at $corner ended after $(cat "$run_dir/seconds") s"
  ) &
}

# run the sessions, at most four at once
for run in $runs; do
  while [ "$(jobs -pr | wc -l)" -ge $parallel ]; do
    wait -n
  done
  start_run "${run%%:*}" "${run#*:}"
done
wait

figure() {
  local value
  value=$(sed -n "s/^figure $1 //p" "$log" | tail -1)
  echo "${value:--}"
}

# judge each session from its log
summary=$out/summary.txt
printf "%-10s %9s %9s %8s %9s %9s %8s %11s %8s\n" run "setup WNS" "setup TNS" failing "hold WNS" \
  "hold TNS" failing unannotated seconds > "$summary"
for run in $runs; do
  mode=${run%%:*}
  corner=${run#*:}
  run_dir=$out/${mode}_$corner
  log=$run_dir/sta.log
  if [ ! -f "$log" ]; then
    fail "$mode $corner: no log from sta"
    continue
  fi
  status=$(cat "$run_dir/status" 2>/dev/null || echo missing)
  if [ "$status" = 124 ] || [ "$status" = 137 ]; then
    fail "$mode $corner: sta timed out after $session_timeout s, see $log"
  elif [ "$status" != 0 ]; then
    fail "$mode $corner: sta ended with status $status, see $log"
  fi
  unparsed=$(grep -Evc '^(step|figure|note|fail|done) ' "$log")
  if [ "$unparsed" -gt 0 ]; then
    fail "$mode $corner: $unparsed unexpected lines from sta, first:"
    grep -Ev '^(step|figure|note|fail|done) ' "$log" | head -5 | sed 's/^/    /'
  fi
  if ! tail -1 "$log" | grep -Eq '^done [0-9]+$'; then
    fail "$mode $corner: sta did not finish, see $log"
  fi
  while read -r line; do
    fail "$mode $corner: ${line#fail }"
  done < <(grep '^fail ' "$log")
  while read -r line; do
    echo "flat timing: $mode $corner: ${line#note }"
  done < <(grep '^note ' "$log")

  # A missing or negative slack fails the run even if the timer did not say so.
  for name in setup_wns_ps hold_wns_ps; do
    value=$(figure $name)
    if ! [[ $value =~ ^-?[0-9.]+$ ]]; then
      fail "$mode $corner: no ${name%%_*} slack was reported"
    elif awk -v slack="$value" 'BEGIN { exit !(slack < 0) }'; then
      grep -q "^fail ${name%%_*} slack" "$log" || fail "$mode $corner: ${name%%_*} slack $value ps"
    fi
  done

  printf "%-10s %9s %9s %8s %9s %9s %8s %11s %8s\n" "${mode}_$corner" "$(figure setup_wns_ps)" \
    "$(figure setup_tns_ps)" "$(figure setup_failing_endpoints)" "$(figure hold_wns_ps)" \
    "$(figure hold_tns_ps)" "$(figure hold_failing_endpoints)" "$(figure annotation_offenders)" \
    "$(cat "$run_dir/seconds" 2>/dev/null || echo -)" >> "$summary"
done

echo "flat timing: slack in ps; unannotated counts drivers without parasitics other than ports and unloaded outputs"
cat "$summary"
verdict
