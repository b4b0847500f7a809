#!/usr/bin/env bash
# Shift-mode hold of both levels with every register clocked
#
# The project's SDC holds test_mode and scan_en at 1 in shift mode, and OpenSTA, reading the kit's Liberty,
# then passes no clock through a clock gate (its CLK to GCLK arc has the condition (ENA) + (!ENA * SE)), so
# flat timing's shift sessions give the registers behind the gates no hold check on their scan inputs.
# Sign-off reads Liberty without that condition and is not affected. This run times the final databases
# of both levels with the clocks passing the gates (scripts/shift_hold.tcl), at FF and SS, and counts the
# registers that a session with the controls held leaves without a clock. It fails on a
# missing input, a session that does not finish, an unread line, a register or scan input left
# untimed with the controls free, and any hold violation.

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/shift_hold.sh [--out DIR] [--build DIR] [--timeout SECONDS]

  --out DIR    output folder (default build/shift_hold)
  --build DIR  build folder with aed_tile/ and aed_top/ (default build)
EOF
}

cd "$(dirname "$0")/.."
out=build/shift_hold
build=build
session_timeout=900
parallel=4

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --timeout) session_timeout=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "SHIFT HOLD FAIL"; exit 2 ;;
  esac
done

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

verdict() {
  if [ $failures -gt 0 ]; then
    echo "shift hold: $failures failures, see $out"
    echo "SHIFT HOLD FAIL"
    exit 1
  fi
  echo "SHIFT HOLD PASS"
  exit 0
}

mkdir -p "$out"
rm -rf "$out"/aed_t* "$out/summary.txt" "$out/inputs.sha256"

for file in "$build/aed_tile/6_final.v" "$build/aed_top/6_final.v" "$build/aed_top/6_final.spef" \
    "$build/aed_tile/parasitics_ss.spef" "$build/aed_tile/parasitics_ff.spef" \
    "$build/aed_tile/aed_tile_SS.lib" "$build/aed_tile/aed_tile_FF.lib" \
    constraints/aed_tile.sdc constraints/aed_top.sdc scripts/shift_hold.tcl flow/common/platform.tcl; do
  [ -s "$file" ] || fail "missing file $file"
done
command -v sta > /dev/null || fail "sta is not on PATH"
[ $failures -eq 0 ] || verdict
sha256sum "$build"/aed_tile/6_final.v "$build"/aed_top/6_final.v "$build"/aed_top/6_final.spef \
  "$build"/aed_tile/parasitics_{ss,ff}.spef "$build"/aed_tile/aed_tile_{SS,FF}.lib \
  constraints/aed_tile.sdc constraints/aed_top.sdc > "$out/inputs.sha256"

# Drop the fillers and tap cells, which have no Liberty view, so that the link refuses every other
# unknown cell.
physical_only='^\s*(FILLER_ASAP7_75t_L|FILLERxp5_ASAP7_75t_L|TAPCELL_ASAP7_75t_L) \S+ \(\);$'
for level in aed_tile aed_top; do
  grep -Ev "$physical_only" "$build/$level/6_final.v" > "$out/$level.v" || fail "could not read $level's netlist"
done
[ $failures -eq 0 ] || verdict

runs="aed_tile:held:ff aed_tile:free:ff aed_tile:free:ss aed_top:held:ff aed_top:free:ff aed_top:free:ss"
start_run() {
  local level=$1 controls=$2 corner=$3
  local run_dir=$out/${level}_${controls}_$corner
  local spef tile_liberty
  if [ "$level" = aed_top ]; then
    spef=$build/aed_top/6_final.spef
  else
    spef=$build/aed_tile/parasitics_$corner.spef
  fi
  tile_liberty=$build/aed_tile/aed_tile_$(echo "$corner" | tr a-z A-Z).lib
  mkdir -p "$run_dir"
  (
    SHIFT_LEVEL=$level SHIFT_CONTROLS=$controls SHIFT_CORNER=$corner SHIFT_NETLIST=$out/$level.v \
      SHIFT_SPEF=$spef SHIFT_TILE_LIBERTY=$tile_liberty SHIFT_SDC=constraints/$level.sdc \
      SHIFT_REPORT=$run_dir/worst_scan_input.rpt \
      timeout -k 30 "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/shift_hold.tcl \
      > "$run_dir/sta.log" 2>&1
    echo $? > "$run_dir/status"
    echo "shift hold: $level, controls $controls, $corner ended"
  ) &
}
for run in $runs; do
  while [ "$(jobs -pr | wc -l)" -ge $parallel ]; do
    wait -n
  done
  IFS=: read -r level controls corner <<< "$run"
  start_run "$level" "$controls" "$corner"
done
wait

value() {
  local found
  found=$(sed -n "s/^figure $1 //p" "$log" | tail -1)
  echo "${found:--}"
}
summary=$out/summary.txt
printf "%-9s %-9s %-6s %8s %10s %8s %8s %11s %8s\n" level controls corner clocked unclocked \
  "SI timed" "SI fail" "SI hold ps" "hold ps" > "$summary"
for run in $runs; do
  IFS=: read -r level controls corner <<< "$run"
  run_dir=$out/${level}_${controls}_$corner
  log=$run_dir/sta.log
  status=$(cat "$run_dir/status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || fail "$level $controls $corner: sta ended with status $status, see $log"
  unread=$(grep -Evc '^(step|figure|note|fail|done) ' "$log")
  if [ "$unread" -gt 0 ]; then
    fail "$level $controls $corner: $unread unread lines from sta, first:"
    grep -Ev '^(step|figure|note|fail|done) ' "$log" | head -5 | sed 's/^/    /'
  fi
  tail -1 "$log" | grep -Eq '^done [0-9]+$' || fail "$level $controls $corner: sta did not finish, see $log"
  while read -r line; do
    fail "$level $controls $corner: ${line#fail }"
  done < <(grep '^fail ' "$log")
  if [ "$controls" = free ]; then
    [[ $(value hold_wns_ps) =~ ^-?[0-9.]+$ ]] || fail "$level $controls $corner: no hold slack was reported"
  else
    [[ $(value unclocked_registers) =~ ^[0-9]+$ ]] || fail "$level $controls $corner: no register count"
  fi
  printf "%-9s %-9s %-6s %8s %10s %8s %8s %11s %8s\n" "$level" "$controls" "$corner" \
    "$(value clocked_registers)" "$(value unclocked_registers)" "$(value scan_inputs_timed)" \
    "$(value scan_inputs_failing)" "$(value scan_input_hold_wns_ps)" "$(value hold_wns_ps)" >> "$summary"
done
cat "$summary"
verdict
