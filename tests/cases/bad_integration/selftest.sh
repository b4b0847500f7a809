#!/usr/bin/env bash
# Integration figures self-test: the run must fail on a missing tile view and on a LEF pin off the edges

set -u
cd "$(dirname "$0")/../../.."

out=${1:-build/integration_selftest}
lef=${2:-build/aed_top/aed_top.lef}
failures=0

fail() {
  echo "selftest: FAIL $*"
  failures=$((failures + 1))
}

if [ ! -s "$lef" ]; then
  echo "selftest: FAIL missing $lef"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/views" || exit 1

# case 1: a folder without the tile's Liberty views
echo "selftest: a missing tile view"
if scripts/integration_figures.sh --tile-views "$out/views" --out "$out/missing_view" \
    > "$out/missing_view.log" 2>&1; then
  fail "the run passed without the tile's views"
fi
grep -qx "FAIL: missing file $out/views/aed_tile_SS.lib" "$out/missing_view.log" || \
  fail "missing view: not failed for the missing file, see $out/missing_view.log"

# case 2: clk moved from the west edge into the die, read by the pin script
echo "selftest: a signal pin off the west and east edges"
awk '/^  PIN clk$/ { inpin = 1 } inpin && /RECT/ { sub(/RECT +0 /, "RECT  10 "); sub(/ 0\.2 /, " 10.2 ") }
  /^  END clk$/ { inpin = 0 } { print }' "$lef" > "$out/clk_off_edge.lef"
cmp -s "$lef" "$out/clk_off_edge.lef" && fail "the bad LEF equals the good one"
if python3 scripts/integration_pins.py "$out/clk_off_edge.lef" signoff/aed_top.toml > "$out/clk_off_edge.log" 2>&1; then
  fail "the pin script passed with clk off the edge"
fi
grep -q "^fail pin clk at x 10.0 to 10.2 is on neither the west nor the east edge" "$out/clk_off_edge.log" || \
  fail "clk off the edge: not failed for the pin, see $out/clk_off_edge.log"
# and the same LEF unchanged must pass
if ! python3 scripts/integration_pins.py "$lef" signoff/aed_top.toml > "$out/unchanged.log" 2>&1; then
  fail "the pin script fails on the unchanged LEF, see $out/unchanged.log"
fi

if [ $failures -gt 0 ]; then
  echo "selftest: $failures failures"
  exit 1
fi
echo "selftest: the integration figures failed on both bad inputs as expected"
