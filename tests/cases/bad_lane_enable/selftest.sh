#!/usr/bin/env bash
# Lane enable copy self-test

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/bad_lane_enable
check=${1:-}
top=${2:-build/aed_top_lane_enable/6_final.v}
tile=${3:-build/aed_tile/6_final.v}
out=${4:-build/lane_enable_selftest/$check}
failures=0

fail() {
  echo "selftest: FAIL $*"
  failures=$((failures + 1))
}

case "$check" in
  reset) ;;
  scan) ;;
  *)
    echo "usage: $0 reset|scan [TOP_NETLIST] [TILE_NETLIST] [OUT]"
    exit 2
    ;;
esac
for file in "$top" "$tile"; do
  if [ ! -f "$file" ]; then
    echo "selftest: FAIL cannot run: $file is missing"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out" || exit 1

# remove the core reset from the per-decode copy, on all twelve lanes
broken=$out/decode_copy_without_reset.v
sed -f "$cases/decode_copy_without_reset.sed" "$top" > "$broken" || exit 1
tied=$(( $(grep -c "\.C(1'b0)" "$broken") - $(grep -c "\.C(1'b0)" "$top") ))
echo "selftest: $top with the copy's reset removed from $tied gates in $broken"
if [ "$tied" -ne 12 ]; then
  echo "selftest: FAIL the sed script tied $tied gates, expected 12"
  exit 1
fi

# run the check on the broken netlist, which must fail
log=$out/$check.log
echo "selftest: $check check of $broken, see $log"
if [ "$check" = reset ]; then
  scripts/reset_xcheck.sh --netlist "$broken" --tile "$tile" --out "$out/run" > "$log" 2>&1
  status=$?
  # Judge the run with 4 edges before the resets. In the run with both resets asserted from power-up,
  # aclk starts only when the core reset ends, so LANE_ENABLE is unknown whatever the copy does.
  judged=$out/run/power_up_4.log
  expected=$cases/expected_reset.txt
else
  scripts/scan_shift.sh aed_top --netlist "$broken" --macro "aed_tile=$tile" --no-report --zero-load \
    --valid-before-reset --out "$out/run" > "$log" 2>&1
  status=$?
  judged=$log
  expected=$cases/expected_scan.txt
fi
tail -n 2 "$log"
if [ $status -eq 0 ]; then
  fail "the broken netlist passed, see $log"
fi

# look for the expected lines
lines=0
while read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  lines=$((lines + 1))
  if grep -Eqx "$line" "$judged"; then
    echo "selftest: found '$line'"
  else
    fail "did not find '$line' in $judged"
  fi
done < "$expected"

if [ $lines -eq 0 ]; then
  fail "no lines were read from $expected"
fi
if [ $failures -gt 0 ]; then
  echo "selftest: $failures failed"
  exit 1
fi
echo "selftest: the $check check failed on the copy without reset as expected"
