#!/usr/bin/env bash
# Tile timing views against flat timing

set -u -o pipefail

usage() {
  cat <<EOF
usage: scripts/liberty_flat.sh [options] [TOP_NETLIST [TOP_SPEF]]

TOP_NETLIST  routed netlist of aed_top (default build/aed_top/6_final.v)
TOP_SPEF     extracted SPEF of aed_top (default build/aed_top/6_final.spef)

Paths are relative to the project's root.

  --tile-netlist FILE  routed netlist of aed_tile (default build/aed_tile/6_final.v)
  --tile-spef-ss FILE  SPEF of aed_tile at SS (default build/aed_tile/parasitics_ss.spef)
  --tile-spef-ff FILE  SPEF of aed_tile at FF (default build/aed_tile/parasitics_ff.spef)
  --tile-lib-ss FILE   timing view of aed_tile at SS (default build/aed_tile/aed_tile_SS.lib)
  --tile-lib-ff FILE   timing view of aed_tile at FF (default build/aed_tile/aed_tile_FF.lib)
  --sdc FILE           constraints (default constraints/aed_top.sdc)
  --out DIR            build folder (default build/liberty_flat)
  --count N            rows in the table of largest differences (default 20)
  --timeout SECONDS    limit for each timer session (default 1800)
EOF
}

cd "$(dirname "$0")/.."

top_netlist=build/aed_top/6_final.v
top_spef=build/aed_top/6_final.spef
tile_netlist=build/aed_tile/6_final.v
tile_spef_ss=build/aed_tile/parasitics_ss.spef
tile_spef_ff=build/aed_tile/parasitics_ff.spef
tile_lib_ss=build/aed_tile/aed_tile_SS.lib
tile_lib_ff=build/aed_tile/aed_tile_FF.lib
sdc=constraints/aed_top.sdc
out=build/liberty_flat
count=20
session_timeout=1800
expected_tiles=12
parallel=4

# read the options
positional=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tile-netlist) tile_netlist=$2; shift 2 ;;
    --tile-spef-ss) tile_spef_ss=$2; shift 2 ;;
    --tile-spef-ff) tile_spef_ff=$2; shift 2 ;;
    --tile-lib-ss) tile_lib_ss=$2; shift 2 ;;
    --tile-lib-ff) tile_lib_ff=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --count) count=$2; shift 2 ;;
    --timeout) session_timeout=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; echo "LIBERTY AGAINST FLAT FAIL"; exit 2 ;;
    *) positional+=("$1"); shift ;;
  esac
done
[ ${#positional[@]} -ge 1 ] && top_netlist=${positional[0]}
[ ${#positional[@]} -ge 2 ] && top_spef=${positional[1]}
if [ ${#positional[@]} -gt 2 ]; then
  usage
  echo "LIBERTY AGAINST FLAT FAIL"
  exit 2
fi

failures=0
fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

verdict() {
  if [ $failures -gt 0 ]; then
    echo "liberty against flat: $failures failures, see $out"
    echo "LIBERTY AGAINST FLAT FAIL"
    exit 1
  fi
  echo "LIBERTY AGAINST FLAT PASS"
  exit 0
}

# one view and one check a session, setup at SS and hold at FF
sessions="liberty:ss:setup flat:ss:setup liberty:ff:hold flat:ff:hold"
checks="setup:ss hold:ff"

# clear this script's own outputs only
mkdir -p "$out"
rm -rf "$out"/{liberty,flat}_{ss,ff} "$out"/{setup,hold}_{pins,untimed,listed_liberty,listed_flat}.txt \
  "$out"/{summary.txt,clock_pins.txt,aed_tile.v,aed_top.v,inputs.txt}
echo "liberty against flat: top $top_netlist, $top_spef"
echo "liberty against flat: tile $tile_netlist, $tile_spef_ss (ss), $tile_spef_ff (ff)"
echo "liberty against flat: views $tile_lib_ss (ss), $tile_lib_ff (ff)"
echo "liberty against flat: constraints $sdc, output $out"

# check the inputs
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef_ss" "$tile_spef_ff" "$tile_lib_ss" \
    "$tile_lib_ff" "$sdc" flow/common/platform.tcl scripts/liberty_flat.tcl; do
  [ -s "$file" ] || fail "missing file $file"
done
command -v sta > /dev/null || fail "sta is not on PATH"
[[ $count =~ ^[1-9][0-9]*$ ]] || fail "--count must be a positive number, not $count"
[ $failures -eq 0 ] || verdict

# check that each SPEF names its design and each view holds the tile
spef_design() {
  head -c 4096 "$1" | sed -n 's/^\*DESIGN "\(.*\)"/\1/p' | head -1
}
[ "$(spef_design "$top_spef")" = aed_top ] || fail "$top_spef is not a SPEF of aed_top"
for spef in "$tile_spef_ss" "$tile_spef_ff"; do
  [ "$(spef_design "$spef")" = aed_tile ] || fail "$spef is not a SPEF of aed_tile"
done
for library in "$tile_lib_ss" "$tile_lib_ff"; do
  grep -Eq '^\s*cell \("?aed_tile"?\)' "$library" || fail "$library holds no cell aed_tile"
done
[ $failures -eq 0 ] || verdict

# record the inputs, because the tile's build folder may change under a later run
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef_ss" "$tile_spef_ff" "$tile_lib_ss" \
    "$tile_lib_ff" "$sdc"; do
  printf "%s  %s  %s\n" "$(md5sum < "$file" | cut -c1-32)" "$(date -r "$file" '+%F %T')" "$file"
done > "$out/inputs.txt"

# Drop the fillers and tap cells, which have no Liberty view and no connection, so that the link
# can refuse every other unknown cell.
physical_only='^\s*(FILLER_ASAP7_75t_L|FILLERxp5_ASAP7_75t_L|TAPCELL_ASAP7_75t_L) \S+ \(\);$'
echo "liberty against flat: dropping fillers and tap cells from the netlists"
grep -Ev "$physical_only" "$tile_netlist" > "$out/aed_tile.v" || fail "could not read $tile_netlist"
grep -Ev "$physical_only" "$top_netlist" > "$out/aed_top.v" || fail "could not read $top_netlist"
[ $failures -eq 0 ] || verdict

# start one timer session
start_session() {
  local view=$1 corner=$2 check=$3 confirm=${4:-}
  local run_dir=$out/${view}_$corner
  local spef_variable=tile_spef_$corner
  local lib_variable=tile_lib_$corner
  local log=$run_dir/sta.log
  [ -n "$confirm" ] && log=$run_dir/sta_listed.log
  mkdir -p "$run_dir"
  echo "liberty against flat: starting $view at $corner${confirm:+ on the listed pins}"
  (
    started=$(date +%s)
    LIBERTY_FLAT_VIEW=$view LIBERTY_FLAT_CORNER=$corner LIBERTY_FLAT_CHECK=$check \
      LIBERTY_FLAT_REPORTS=$run_dir LIBERTY_FLAT_TILES=$expected_tiles LIBERTY_FLAT_CONFIRM=$confirm \
      LIBERTY_FLAT_TILE_NETLIST=$out/aed_tile.v LIBERTY_FLAT_TOP_NETLIST=$out/aed_top.v \
      LIBERTY_FLAT_TILE_SPEF=${!spef_variable} LIBERTY_FLAT_TILE_LIBERTY=${!lib_variable} \
      LIBERTY_FLAT_TOP_SPEF=$top_spef LIBERTY_FLAT_SDC=$sdc \
      timeout -k 30 "$session_timeout" sta -no_init -no_splash -threads 1 -exit scripts/liberty_flat.tcl \
      2>&1 | tee "$log" | sed -nu "s/^step /liberty against flat: $view $corner: /p"
    echo "${PIPESTATUS[0]}" > "$log.status"
    echo $(( $(date +%s) - started )) > "$log.seconds"
    echo "liberty against flat: $view at $corner ended after $(cat "$log.seconds") s"
  ) &
}

# run a set of sessions, at most four at once
run_sessions() {
  local confirm_for=$1 session view corner check confirm
  for session in $sessions; do
    IFS=: read -r view corner check <<< "$session"
    confirm=
    [ -n "$confirm_for" ] && confirm=$out/${check}_listed_$view.txt
    while [ "$(jobs -pr | wc -l)" -ge $parallel ]; do
      wait -n
    done
    start_session "$view" "$corner" "$check" "$confirm"
  done
  wait
}

# judge each session from its log
judge_sessions() {
  local name=$1 session view corner check log status unparsed line
  for session in $sessions; do
    IFS=: read -r view corner check <<< "$session"
    log=$out/${view}_$corner/$name
    if [ ! -f "$log" ]; then
      fail "$view $corner: no log from sta"
      continue
    fi
    status=$(cat "$log.status" 2>/dev/null || echo missing)
    if [ "$status" = 124 ] || [ "$status" = 137 ]; then
      fail "$view $corner: sta timed out after $session_timeout s, see $log"
    elif [ "$status" != 0 ]; then
      fail "$view $corner: sta ended with status $status, see $log"
    fi
    unparsed=$(grep -Evc '^(step|figure|note|fail|done) ' "$log")
    if [ "$unparsed" -gt 0 ]; then
      fail "$view $corner: $unparsed unexpected lines from sta, first:"
      grep -Ev '^(step|figure|note|fail|done) ' "$log" | head -5 | sed 's/^/    /'
    fi
    if ! tail -1 "$log" | grep -Eq '^done [0-9]+$'; then
      fail "$view $corner: sta did not finish, see $log"
    fi
    while read -r line; do
      fail "$view $corner: ${line#fail }"
    done < <(grep '^fail ' "$log")
    while read -r line; do
      echo "liberty against flat: $view $corner: ${line#note }"
    done < <(grep '^note ' "$log")
  done
}

figure() {
  local value
  value=$(sed -n "s/^figure $2 //p" "$1" | tail -1)
  echo "${value:--}"
}

run_sessions ""
judge_sessions sta.log
[ $failures -eq 0 ] || verdict

# Join the two views' pins for each check. The difference is the Liberty view's slack less the flat
# slack, so a positive difference means that the view is optimistic.
for pair in $checks; do
  check=${pair%%:*}
  corner=${pair#*:}
  pins=$out/${check}_pins.txt
  problems=$out/${check}_problems.txt
  untimed=$out/${check}_untimed.txt
  awk -v pins="$pins" -v problems="$problems" -v untimed="$untimed" -v check="$check" '
    FNR == 1 { view = (++files == 1) ? "liberty" : "flat" }
    /^#/ { next }
    {
      names[$1] = 1
      kind[view, $1] = $2
      slack[view, $1] = $4
      edge[view, $1] = $5
      if ($2 == "data" && view == "flat") route[$1] = $6 " -> " $7
    }
    END {
      printf "# written by scripts/liberty_flat.sh, %s, slack in ps, difference = liberty - flat\n", check > pins
      printf "# %-28s %10s %10s %10s %10s %10s %10s  %s\n", "pin", "liberty", "flat", "difference",
        "edge lib", "edge flat", "edge diff", "flat path" > pins
      for (name in names) {
        lk = ((("liberty", name) in kind) ? kind["liberty", name] : "absent")
        fk = ((("flat", name) in kind) ? kind["flat", name] : "absent")
        if (lk == "data" && fk == "data") {
          difference = slack["liberty", name] - slack["flat", name]
          edge_diff = "-"
          if (edge["liberty", name] != "-" && edge["flat", name] != "-")
            edge_diff = sprintf("%.2f", edge["liberty", name] - edge["flat", name])
          printf "%-30s %10s %10s %10.2f %10s %10s %10s  %s\n", name, slack["liberty", name],
            slack["flat", name], difference, edge["liberty", name], edge["flat", name], edge_diff,
            route[name] > pins
        } else if (lk == "data" || fk == "data") {
          printf "%s timed in one view only: liberty %s, flat %s\n", name, lk, fk > problems
        } else if ((lk == "clock") != (fk == "clock")) {
          printf "%s is a clock pin in one view only: liberty %s, flat %s\n", name, lk, fk > problems
        } else if (lk != "clock") {
          port = name
          sub(/^[^\/]*\//, "", port)
          sub(/\[.*/, "", port)
          quiet[port]++
          if (fk == "absent") absent[port] = 1
        }
      }
      printf "# written by scripts/liberty_flat.sh, %s: tile pins that no path crosses in either view\n",
        check > untimed
      for (port in quiet)
        printf "%s x%d%s\n", port, quiet[port], (port in absent) ? " (absent flat)" : "" > untimed
    }' "$out/liberty_$corner/pins.txt" "$out/flat_$corner/pins.txt"
  if [ -s "$problems" ]; then
    fail "$check: $(wc -l < "$problems") pins could not be timed in both views, first:"
    head -5 "$problems" | sed 's/^/    /'
  fi
  rm -f "$problems"

  # sort by the size of the difference
  { grep '^#' "$pins"; grep -v '^#' "$pins" | awk '{ size = $4 < 0 ? -$4 : $4; print size, $0 }' |
    LC_ALL=C sort -k1,1gr -k2,2 | cut -d' ' -f2-; } > "$pins.sorted" && mv "$pins.sorted" "$pins"
  compared=$(grep -vc '^#' "$pins")
  [ "$compared" -gt 0 ] || fail "$check: no pin was timed in both views"

  # list the largest differences for a second look in each view
  for view in liberty flat; do
    column=$([ $view = liberty ] && echo 2 || echo 3)
    { echo "# written by scripts/liberty_flat.sh, $check slack in the $view view";
      grep -v '^#' "$pins" | head -"$count" | awk -v column=$column '{ print $1, $column }'; } \
      > "$out/${check}_listed_$view.txt"
  done
done
[ $failures -eq 0 ] || verdict

# time the listed pins again with full searches and write their paths
run_sessions listed
judge_sessions sta_listed.log
[ $failures -eq 0 ] || verdict

# model clock insertion of a view, rise values of the min and max clock tree paths
insertion() {
  awk '/timing_type : (min|max)_clock_tree_path/ { kind = $3; getline; getline
    sub(/;/, "", kind); gsub(/[^0-9.]/, "", $0); value[kind] = $0 }
    END { printf "%s and %s", value["min_clock_tree_path"], value["max_clock_tree_path"] }' "$1"
}

# clock pins of the tiles in both views
clock_pins=$out/clock_pins.txt
{
  echo "# written by scripts/liberty_flat.sh, rise arrival in ps"
  echo "# the Liberty view places its clock insertion, min and max, at $(insertion "$tile_lib_ss") (ss)" \
    "and $(insertion "$tile_lib_ff") (ff)"
  printf "# %-14s %6s %12s %12s %12s %12s %14s %14s\n" pin corner "lib late" "lib early" "flat late" \
    "flat early" "regs early min" "regs late max"
  for corner in ss ff; do
    LC_ALL=C join <(awk '$2 == "clock" { print $1, $5, $7 }' "$out/liberty_$corner/pins.txt" | LC_ALL=C sort) \
      <(awk '$2 == "clock" { print $1, $5, $7 }' "$out/flat_$corner/pins.txt" | LC_ALL=C sort) |
      while read -r pin lib_late lib_early flat_late flat_early; do
        tile=${pin%%/*}
        read -r regs_early regs_late < <(awk -v tile="$tile" '$1 == tile { print $3, $4 }' \
          "$out/flat_$corner/tile_registers.txt")
        printf "%-16s %6s %12s %12s %12s %12s %14s %14s\n" "$pin" "$corner" "$lib_late" "$lib_early" \
          "$flat_late" "$flat_early" "${regs_early:--}" "${regs_late:--}"
      done
  done
} > "$clock_pins"

# write the summary
summary=$out/summary.txt
{
  echo "# written by scripts/liberty_flat.sh"
  echo "Tile pins timed in func mode, setup at SS and hold at FF, in the tile's Liberty view and flat."
  echo "Slack in ps. The difference is the Liberty view's slack less the flat slack, so a positive"
  echo "difference means that the view is optimistic. The edge columns give the arrival at the first"
  echo "load past the tile's edge."
  echo
  printf "%-10s %-6s %8s %8s %8s %6s %8s %6s %8s %8s\n" session check WNS TNS failing data untimed \
    clock seconds "listed s"
  for session in $sessions; do
    IFS=: read -r view corner check <<< "$session"
    log=$out/${view}_$corner/sta.log
    printf "%-10s %-6s %8s %8s %8s %6s %8s %6s %8s %8s\n" "${view}_$corner" "$check" \
      "$(figure "$log" ${check}_wns_ps)" "$(figure "$log" ${check}_tns_ps)" \
      "$(figure "$log" ${check}_failing_endpoints)" "$(figure "$log" data_pins)" \
      "$(figure "$log" untimed_pins)" "$(figure "$log" clock_pins)" "$(cat "$log.seconds")" \
      "$(cat "$out/${view}_$corner/sta_listed.log.seconds")"
  done
  for pair in $checks; do
    check=${pair%%:*}
    pins=$out/${check}_pins.txt
    echo
    echo "$check: $(grep -vc '^#' "$pins") pins compared, the $count largest differences:"
    grep '^#' "$pins" | tail -1 | sed 's/^# /  /'
    grep -v '^#' "$pins" | head -"$count" | sed 's/^/  /'
    echo
    grep -v '^#' "$pins" | head -1 | awk -v check=$check \
      '{ printf "largest %s difference: %s %+.2f ps (liberty %s, flat %s)\n", check, $1, $4, $2, $3 }'
    grep -v '^#' "$pins" | sort -k4,4g | head -1 | awk '$4 < 0 {
      printf "largest pessimistic difference: %s %+.2f ps (liberty %s, flat %s)\n", $1, $4, $2, $3 }'
    grep -v '^#' "$pins" | sort -k3,3g | head -1 | awk '{
      printf "smallest flat slack through a tile pin: %s %s ps (liberty %s)\n", $1, $3, $2 }'
    grep -v '^#' "$pins" | sort -k2,2g | head -1 | awk '{
      printf "smallest Liberty slack through a tile pin: %s %s ps (flat %s)\n", $1, $2, $3 }'
    echo "no path crosses in either view:" $(grep -v '^#' "$out/${check}_untimed.txt" | LC_ALL=C sort |
      paste -sd, | sed 's/,/, /g')
  done
} > "$summary"

cat "$summary"
verdict
