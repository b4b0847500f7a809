#!/usr/bin/env bash
# Flat timing self-test

set -u

cd "$(dirname "$0")/.."
top_netlist=${1:-build/aed_top/6_final.v}
top_spef=${2:-build/aed_top/6_final.spef}
cases=tests/cases/bad_flat
out=build/flat_timing_selftest
tile_netlist=build/aed_tile/6_final.v
tile_spef=build/aed_tile/parasitics_ss.spef
failures=0

fail() {
  echo "FAIL selftest: $*"
  failures=$((failures + 1))
}

rm -rf "$out"
mkdir -p "$out/inputs"
for file in "$top_netlist" "$top_spef" "$tile_netlist" "$tile_spef" "$cases/expected.txt" \
    "$cases/tight_clock.sed" "$cases/held_controls.sed"; do
  if [ ! -s "$file" ]; then
    echo "FAIL selftest: missing file $file"
    exit 1
  fi
done

# make the bad inputs
echo "selftest: making the bad inputs in $out/inputs"
sed -E 's/\b_00000_\b/_00000_renamed/g' "$tile_netlist" > "$out/inputs/renamed_net.v"
awk '/^\*D_NET / { count++; skipping = count <= 20 } skipping { if (/^\*END/) skipping = 0; next } { print }' \
  "$tile_spef" > "$out/inputs/missing_nets.spef"
sed -f "$cases/tight_clock.sed" constraints/aed_top.sdc > "$out/inputs/tight_clock.sdc"
sed -f "$cases/held_controls.sed" constraints/aed_top.sdc > "$out/inputs/held_controls.sdc"
if cmp -s "$tile_netlist" "$out/inputs/renamed_net.v"; then
  fail "renaming _00000_ left the tile netlist unchanged"
fi
if [ "$(grep -c '^\*D_NET ' "$out/inputs/missing_nets.spef")" -ne \
     $(( $(grep -c '^\*D_NET ' "$tile_spef") - 20 )) ]; then
  fail "dropping 20 nets from the tile SPEF did not work"
fi
if cmp -s constraints/aed_top.sdc "$out/inputs/tight_clock.sdc"; then
  fail "$cases/tight_clock.sed left the SDC unchanged"
fi
if [ "$(diff constraints/aed_top.sdc "$out/inputs/held_controls.sdc" | grep -c '^>')" -ne 2 ]; then
  fail "$cases/held_controls.sed did not change the two case analysis lines of func mode"
fi
[ $failures -eq 0 ] || { echo "selftest: $failures failed"; exit 1; }

# options of each case, all on func at SS
case_options() {
  case "$1" in
    missing_tile_spef) echo "--tile-spef-ss $out/inputs/missing/parasitics_ss.spef" ;;
    wrong_tile_netlist) echo "--tile-netlist $out/inputs/renamed_net.v" ;;
    unannotated_tile) echo "--tile-spef-ss $out/inputs/missing_nets.spef" ;;
    tight_clock) echo "--sdc $out/inputs/tight_clock.sdc" ;;
    held_controls) echo "--sdc $out/inputs/held_controls.sdc" ;;
    timeout) echo "--timeout 20" ;;
  esac
}

# run the cases, four at once
names=$(awk '!/^#/ && NF { print $1 }' "$cases/expected.txt" | uniq)
for name in $names; do
  while [ "$(jobs -pr | wc -l)" -ge 4 ]; do
    wait -n
  done
  echo "selftest: running $name"
  (
    # shellcheck disable=SC2046
    scripts/flat_timing.sh --runs func:ss --out "$out/$name" $(case_options "$name") \
      "$top_netlist" "$top_spef" > "$out/$name.log" 2>&1
    echo $? > "$out/$name.status"
    echo "selftest: $name ended"
  ) &
done
wait

# check that each case failed, and for its reason
for name in $names; do
  log=$out/$name.log
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    fail "$name passed, see $log"
  fi
  if [ "$(tail -1 "$log")" != "FLAT TIMING FAIL" ]; then
    fail "$name did not end with FLAT TIMING FAIL, see $log"
  fi
  while read -r case_name expected; do
    [ "$case_name" = "$name" ] || continue
    if grep -Eq -- "^ *($expected)\$" "$log"; then
      echo "selftest: $name printed '$expected'"
    else
      fail "$name did not print '$expected', see $log"
    fi
  done < <(grep -v '^#' "$cases/expected.txt")
done

if [ -z "$names" ]; then
  fail "no cases were read from $cases/expected.txt"
fi
if [ $failures -gt 0 ]; then
  echo "selftest: $failures failed"
  echo "FLAT TIMING SELFTEST FAIL"
  exit 1
fi
echo "selftest: flat timing failed on every bad input for the stated reason"
echo "FLAT TIMING SELFTEST PASS"
