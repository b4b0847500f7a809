#!/usr/bin/env bash
# Chain check self-test on the top

set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/bad_scan
database=${1:-build/aed_top/4_place.odb}
out=${2:-build/check-floorplan-chains}
failures=0

fail() {
  echo "chains_selftest: FAIL $*"
  failures=$((failures + 1))
}

rm -rf "$out"
mkdir -p "$out" || exit 1
[ -f "$database" ] || { echo "chains_selftest: FAIL cannot run: $database is missing"; exit 1; }

# break four chains of the placed top
echo "chains_selftest: breaking chains 3, 5, 7 and 9 of $database"
if ! SETTINGS=flow/aed_top/settings.tcl DATABASE=$database OUT=$out/broken.odb \
    openroad -no_init -no_splash -exit $cases/break_top_chains.tcl > "$out/break.log" 2>&1; then
  echo "chains_selftest: FAIL the broken database could not be made, see $out/break.log"
  exit 1
fi
grep '^break_top_chains:' "$out/break.log"

# check it, which must fail on those chains alone
log=$out/check.log
DESIGN=aed_top SETTINGS=flow/aed_top/settings.tcl DATABASE=$out/broken.odb \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
grep -E '^FAIL|^check_floorplan' "$log"
if [ $status -eq 0 ]; then
  fail "the broken database passed, see $log"
fi

# look for the expected lines
lines=0
while read -r line; do
  case "$line" in
    ''|'#'*) continue ;;
  esac
  lines=$((lines + 1))
  grep -Eqx "$line" "$log" || fail "did not find '$line' in $log"
done < "$cases/expected_chains.txt"
echo "chains_selftest: $lines expected lines checked"

if [ $lines -eq 0 ]; then
  fail "no lines were read from $cases/expected_chains.txt"
fi
if [ $failures -gt 0 ]; then
  echo "chains_selftest: $failures failed"
  exit 1
fi
echo "chains_selftest: the chain check failed on the broken chains as expected"
