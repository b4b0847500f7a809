#!/usr/bin/env bash
# Self-test of the ECO driver (flow/common/eco.sh) with a stand-in for openroad
#
# keep:  the second func session at SS stops on DRT-1231 twice; the ECO keeps the first func session's
#        database, which met timing, skips the third func session and ends with the FF session's database
# fail:  the first func session stops on DRT-1231; the ECO fails and leaves no database
# unmet: as keep, but the first func session's report has failing endpoints; the ECO fails

set -u
cd "$(dirname "$0")/../../.."
out=${1:-build/eco_driver_selftest}
failures=0
fail() {
  echo "eco driver self-test: FAIL $*"
  failures=$((failures + 1))
}

run() {
  local scenario=$1
  rm -rf "$out/$scenario"
  mkdir -p "$out/$scenario"
  SCENARIO=$scenario DESIGN=aed_top BUILD_DIR="$out/$scenario" OPENROAD=tests/cases/eco_driver/stub.sh \
    flow/common/eco.sh shift:ff func:ss func:ss func:ss func:ff > "$out/$scenario.log" 2>&1
}

if ! run keep; then
  fail "keep: the ECO failed, see $out/keep.log"
fi
grep -q "^eco: session 3 (func:ss) failed .* the ECO keeps the database of session 2 (func:ss)" "$out/keep.log" ||
  fail "keep: no line that keeps session 2's database"
grep -q "^eco: session 4 (func:ss) skipped" "$out/keep.log" || fail "keep: session 4 was not skipped"
[ "$(cat "$out/keep/6_2_eco.odb" 2>/dev/null)" = "db from call 5" ] || fail "keep: the database is not the FF session's"
[ -e "$out/keep/6_2_eco_last.odb" ] && fail "keep: the kept copy was left behind"

if run fail; then
  fail "fail: the ECO passed with its first func session failed"
fi
[ -e "$out/fail/6_2_eco.odb" ] && fail "fail: a database was left behind"

if run unmet; then
  fail "unmet: the ECO kept a database whose report has failing endpoints"
fi
[ -e "$out/unmet/6_2_eco.odb" ] && fail "unmet: a database was left behind"

if [ "$failures" -gt 0 ]; then
  echo "eco driver self-test: $failures failures"
  exit 1
fi
echo "eco driver self-test: the three scenarios behaved as expected"
