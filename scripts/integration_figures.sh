#!/usr/bin/env bash
# Figures of the routed top for the integration notes: pin map, supply pins, bump array and clocks
#
# The pin map and supply pins come from the top's hand-off LEF and the bump array from the top's sign-off
# configuration (scripts/integration_pins.py). The clock figures come from one OpenSTA session for each
# mode and corner (scripts/integration_figures.tcl), which reads the top as sign-off does, with the
# tile's Liberty view of the corner. The run fails on a missing input, a session that does not finish,
# and any line from a session or the pin script that it does not read.

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/integration_figures.sh [options]

  --top-netlist FILE  routed netlist of aed_top (default build/aed_top/6_final.v)
  --top-spef FILE     extracted SPEF of aed_top (default build/aed_top/6_final.spef)
  --tile-views DIR    folder with aed_tile_SS.lib, aed_tile_TT.lib and aed_tile_FF.lib (default build/aed_tile)
  --lef FILE          hand-off LEF of aed_top (default build/handoff/aed_top/aed_top.lef)
  --sdc FILE          constraints (default constraints/aed_top.sdc)
  --config FILE       sign-off configuration with the bump array (default signoff/aed_top.toml)
  --out DIR           output folder (default build/integration)
  --timeout SECONDS   limit for each timer session (default 900)
EOF
}

cd "$(dirname "$0")/.."

top_netlist=build/aed_top/6_final.v
top_spef=build/aed_top/6_final.spef
tile_views=build/aed_tile
lef=build/handoff/aed_top/aed_top.lef
sdc=constraints/aed_top.sdc
config=signoff/aed_top.toml
out=build/integration
session_timeout=900
runs="func:ss func:tt func:ff shift:ss shift:ff"
parallel=4

while [ $# -gt 0 ]; do
  case "$1" in
    --top-netlist) top_netlist=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --tile-views) tile_views=$2; shift 2 ;;
    --lef) lef=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --config) config=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) session_timeout=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; echo "INTEGRATION FIGURES FAIL"; exit 2 ;;
  esac
done

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

verdict() {
  if [ $failures -gt 0 ]; then
    echo "integration figures: $failures failures, see $out"
    echo "INTEGRATION FIGURES FAIL"
    exit 1
  fi
  echo "INTEGRATION FIGURES PASS"
  exit 0
}

mkdir -p "$out"
rm -rf "$out"/{func,shift}_{ss,tt,ff} "$out/pins.txt" "$out/figures.txt" "$out/aed_top.v" "$out/inputs.sha256"

# check the inputs and note their checksums
for file in "$top_netlist" "$top_spef" "$tile_views/aed_tile_SS.lib" "$tile_views/aed_tile_TT.lib" \
    "$tile_views/aed_tile_FF.lib" "$lef" "$sdc" "$config" flow/common/platform.tcl \
    scripts/integration_figures.tcl scripts/integration_pins.py; do
  [ -s "$file" ] || fail "missing file $file"
done
command -v sta > /dev/null || fail "sta is not on PATH"
[ $failures -eq 0 ] || verdict
sha256sum "$top_netlist" "$top_spef" "$tile_views"/aed_tile_{SS,TT,FF}.lib "$lef" "$sdc" "$config" \
  > "$out/inputs.sha256"

# pin map, supply pins and bumps
if ! python3 scripts/integration_pins.py "$lef" "$config" > "$out/pins.txt" 2>&1; then
  fail "the pin script failed, see $out/pins.txt"
fi
unread=$(grep -Evc '^(figure|pins|done) ' "$out/pins.txt")
[ "$unread" -eq 0 ] || fail "$unread unread lines from the pin script, see $out/pins.txt"
grep -Eq '^done 0$' "$out/pins.txt" || fail "the pin script did not finish clean, see $out/pins.txt"

# Drop the fillers and tap cells, which have no Liberty view, so that the link refuses every other
# unknown cell.
physical_only='^\s*(FILLER_ASAP7_75t_L|FILLERxp5_ASAP7_75t_L|TAPCELL_ASAP7_75t_L) \S+ \(\);$'
grep -Ev "$physical_only" "$top_netlist" > "$out/aed_top.v" || fail "could not read $top_netlist"
[ $failures -eq 0 ] || verdict

start_run() {
  local mode=$1 corner=$2
  local run_dir=$out/${mode}_$corner
  local upper
  upper=$(echo "$corner" | tr a-z A-Z)
  mkdir -p "$run_dir"
  (
    FIGURES_MODE=$mode FIGURES_CORNER=$corner FIGURES_TILE_LIBERTY=$tile_views/aed_tile_$upper.lib \
      FIGURES_TOP_NETLIST=$out/aed_top.v FIGURES_TOP_SPEF=$top_spef FIGURES_SDC=$sdc \
      timeout -k 30 "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/integration_figures.tcl \
      > "$run_dir/sta.log" 2>&1
    echo $? > "$run_dir/status"
    echo "integration figures: $mode at $corner ended"
  ) &
}

for run in $runs; do
  while [ "$(jobs -pr | wc -l)" -ge $parallel ]; do
    wait -n
  done
  start_run "${run%%:*}" "${run#*:}"
done
wait

# judge each session, and gather the figures
{
  echo "# integration figures, written by scripts/integration_figures.sh"
  echo "# inputs (sha256):"
  sed 's/^/#   /' "$out/inputs.sha256"
  grep -v '^done ' "$out/pins.txt"
} > "$out/figures.txt"
for run in $runs; do
  mode=${run%%:*}
  corner=${run#*:}
  run_dir=$out/${mode}_$corner
  log=$run_dir/sta.log
  status=$(cat "$run_dir/status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || fail "$mode $corner: sta ended with status $status, see $log"
  unread=$(grep -Evc '^(step|figure|note|fail|done) ' "$log")
  if [ "$unread" -gt 0 ]; then
    fail "$mode $corner: $unread unread lines from sta, first:"
    grep -Ev '^(step|figure|note|fail|done) ' "$log" | head -5 | sed 's/^/    /'
  fi
  tail -1 "$log" | grep -Eq '^done 0$' || fail "$mode $corner: sta did not finish clean, see $log"
  while read -r line; do
    fail "$mode $corner: ${line#fail }"
  done < <(grep '^fail ' "$log")
  sed -n "s/^figure /$mode $corner /p; s/^note /$mode $corner note /p" "$log" >> "$out/figures.txt"
done
cat "$out/figures.txt"
verdict
