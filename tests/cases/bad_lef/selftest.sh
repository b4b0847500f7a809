#!/usr/bin/env bash
# Hand-off LEF check self-test

set -u
cd "$(dirname "$0")/../../.."

source=${1:-build/aed_top/aed_top.lef}
out=${2:-build/handoff_lef_selftest}
cases=tests/cases/bad_lef
failures=0

fail() {
  echo "selftest: FAIL $*"
  failures=$((failures + 1))
}

if [ ! -f "$source" ]; then
  echo "selftest: FAIL missing $source"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out" || exit 1

# check runs the check on one LEF, keeps its log and returns its status
check() {
  local name=$1 lef=$2
  python3 scripts/check_handoff_lef.py "$lef" > "$out/$name.log" 2>&1
}

# expect looks for every line the case must print
expect() {
  local name=$1 pattern patterns=0
  while read -r pattern; do
    patterns=$((patterns + 1))
    if ! grep -Eqx -- "$pattern" "$out/$name.log"; then
      fail "$name does not print: $pattern (see $out/$name.log)"
    fi
  done < <(awk -v name="$name" '$1 == name { sub(/^[^ ]+ +/, ""); print }' $cases/expected.txt)
  if [ "$patterns" -eq 0 ]; then
    fail "no expected line for $name"
  fi
}

# the level's own LEF leaves M9 open, so it must fail
echo "selftest: checking the unmodified $source"
if check unmodified_top "$source"; then
  fail "the unmodified LEF passes"
fi
expect unmodified_top

# its hand-off LEF must pass and differ only by added lines
echo "selftest: writing and checking the hand-off LEF"
if ! python3 scripts/handoff_lef.py "$source" "$out/handoff.lef" > "$out/handoff_write.log" 2>&1; then
  fail "the hand-off LEF could not be written, see $out/handoff_write.log"
else
  if ! check handoff "$out/handoff.lef"; then
    fail "the hand-off LEF does not pass, see $out/handoff.log"
  fi
  changed=$(diff "$source" "$out/handoff.lef" | grep -E '^[0-9,]+[cd]')
  if [ -n "$changed" ]; then
    fail "the hand-off LEF changes or drops lines of the source: $changed"
  fi
fi

# the small good block must pass
echo "selftest: checking $cases/good.lef"
if ! check good "$cases/good.lef"; then
  fail "good.lef does not pass, see $out/good.log"
fi

# every bad block must fail with its own message
for name in m8_open m9_gap signal_on_m8 supply_off_m9 polygon truncated; do
  echo "selftest: checking $cases/$name.lef"
  if check "$name" "$cases/$name.lef"; then
    fail "$name.lef passes"
  fi
  expect "$name"
done

# the writer must close the open grid layers of the small block and refuse what it cannot read
for name in m8_open m9_gap; do
  echo "selftest: writing the hand-off LEF of $name.lef"
  if ! python3 scripts/handoff_lef.py "$cases/$name.lef" "$out/${name}_handoff.lef" \
      > "$out/${name}_write.log" 2>&1; then
    fail "the hand-off LEF of $name.lef could not be written, see $out/${name}_write.log"
  elif ! check "${name}_handoff" "$out/${name}_handoff.lef"; then
    fail "the hand-off LEF of $name.lef does not pass, see $out/${name}_handoff.log"
  fi
done
echo "selftest: writing the hand-off LEF of polygon.lef"
if python3 scripts/handoff_lef.py "$cases/polygon.lef" "$out/polygon_handoff.lef" \
    > "$out/polygon_write.log" 2>&1; then
  fail "the writer accepts an M9 polygon it cannot read"
fi

if [ "$failures" -ne 0 ]; then
  echo "selftest: FAIL, $failures problems, logs in $out"
  exit 1
fi
echo "selftest: PASS, the check fails on every bad LEF and passes the hand-off LEF, logs in $out"
