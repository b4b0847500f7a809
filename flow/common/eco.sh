#!/usr/bin/env bash
# Timing ECO sessions on the routed database

# Each argument is one session, MODE:CORNERS with the corners joined by '_' (func:ss_ff). The first
# session starts from 6_route, each later one from the result before it. Every session extracts the
# wires it starts from in a session of its own, because extraction rewrites the wires it reads.
set -euo pipefail
: "${DESIGN:?}" "${BUILD_DIR:?}"
openroad=${OPENROAD:-openroad}
mkdir -p "$BUILD_DIR/logs"

# The first session writes 6_2_eco.odb and each later one rewrites it, so a run that fails part way
# leaves a database that only some sessions repaired; make then took it as the ECO's result and built
# the final database from it (run B002). It is removed unless every session ends.
rm -f "$BUILD_DIR/6_2_eco.odb"
trap 'status=$?; rm -f "$BUILD_DIR/6_2_eco_last.odb"; if [ "$status" -ne 0 ]; then rm -f "$BUILD_DIR/6_2_eco.odb"; fi' EXIT

# A session that repeats an earlier one's mode and corners only adds margin. When such a session fails, the
# ECO goes on from the database of the last session that ended, if that session's own extraction met setup
# and hold, and skips the remaining sessions of that mode and corners: run A008's second func session at SS
# stopped on DRT-1231 after the first had reached +3.9 ps of setup, and the failure discarded the whole ECO.
# Every session's report and log are kept under its number, so that repeated sessions do not overwrite them.
ended_kinds=" "
skipped_kinds=" "
last_report=""
last_label=""
number=0

# whether a session's report ends with no failing setup or hold endpoint and no slew or capacitance violation
report_met() {
  local report=$1 timing electrical
  [ -f "$report" ] || return 1
  timing=$(grep -E '^[a-z]+ +failing setup endpoints [0-9]+, hold endpoints [0-9]+$' "$report" | tail -n 1)
  electrical=$(grep -E '^[a-z]+ +slew violations [0-9]+, capacitance violations [0-9]+$' "$report" | tail -n 1)
  [ -n "$timing" ] && [ -n "$electrical" ] || return 1
  [[ $timing =~ endpoints\ 0,\ hold\ endpoints\ 0$ ]] && [[ $electrical =~ violations\ 0,\ capacitance\ violations\ 0$ ]]
}

# end the ECO on a failed session, or keep the last database that met timing when the session repeats one
session_failed() {
  local session=$1 log=$2
  if [[ $ended_kinds == *" $session "* ]] && report_met "$last_report"; then
    cp "$BUILD_DIR/6_2_eco_last.odb" "$BUILD_DIR/6_2_eco.odb"
    echo "eco: session $number ($session) failed (see $log); the ECO keeps the database of session $last_label," \
      "whose extraction met setup and hold ($last_report), and skips the remaining $session sessions"
    skipped_kinds="$skipped_kinds$session "
    return 0
  fi
  echo "eco: session $session failed (see $log)" >&2
  exit 1
}

source_stage=6_route
for session in "$@"; do
  number=$((number + 1))
  mode=${session%%:*}
  corners=${session#*:}
  corners=${corners//_/ }
  label=${mode}_${session#*:}
  if [[ $skipped_kinds == *" $session "* ]]; then
    echo "eco: session $number ($session) skipped, since an earlier $session session failed"
    continue
  fi
  echo "eco: session $session from $source_stage"

  # extract the starting wires
  SOURCE=$source_stage TARGET=6_2_eco CORNERS="$corners" MODE=$mode ECO_STEP=extract \
    "$openroad" -no_init -no_splash -exit flow/common/eco.tcl 2>&1 | tee "$BUILD_DIR/logs/6_2_eco_extract_$label.log"

  # repair in this mode and route the changed nets
  # The resizer stops with RSZ-0074 where it cannot build a buffer tree for a net from that net's
  # global route (run E006: net3344 of the top, seven pins over three gcells, on the routed database
  # and again after a new global route). The session writes nothing then, so it runs again from the
  # same database with that net held as it is (dont_touch), up to twenty nets a session. Five were too
  # few for B002's first func session, which stopped on a sixth (each attempt takes about 20 s there).
  # The router stopped with DRT-1231 on a pin of a free net without an access point (run A008; see
  # eco.tcl). The session then runs again with that pin's net held too, up to twenty pins a session.
  dont_touch=""
  hold_pins=""
  failed=0
  log="$BUILD_DIR/logs/6_2_eco_$label.log"
  attempts=21
  for attempt in $(seq 1 "$attempts"); do
    if SOURCE=$source_stage TARGET=6_2_eco CORNERS="$corners" MODE=$mode ECO_STEP=repair \
      ECO_DONT_TOUCH="$dont_touch" ECO_HOLD_PINS="$hold_pins" "$openroad" -no_init -no_splash -exit \
      flow/common/eco.tcl 2>&1 | tee "$log"; then
      break
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -n 1)
    if [ -n "$pin" ] && [ "$attempt" -lt "$attempts" ]; then
      case " $hold_pins " in
        *" $pin "*) echo "eco: DRT-1231 again on $pin, whose net was held" >&2; session_failed "$session" "$log"
          failed=1; break ;;
      esac
      cp "$log" "$BUILD_DIR/logs/6_2_eco_${label}_attempt$attempt.log"
      echo "eco: no access point for $pin (DRT-1231); session $session runs again with its net held"
      hold_pins="$hold_pins $pin"
      continue
    fi
    net=$(sed -n "s/.*RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '\([^']*\)'.*/\1/p" "$log" | tail -n 1)
    if [ -z "$net" ] || [ "$attempt" -eq "$attempts" ]; then
      session_failed "$session" "$log"
      failed=1
      break
    fi
    case " $dont_touch " in
      *" $net "*) echo "eco: RSZ-0074 again on $net, which was held" >&2; session_failed "$session" "$log"
        failed=1; break ;;
    esac
    cp "$log" "$BUILD_DIR/logs/6_2_eco_${label}_attempt$attempt.log"
    echo "eco: no buffer tree for $net from its global route (RSZ-0074); session $session runs again with it held"
    dont_touch="$dont_touch $net"
  done
  if [ "$failed" -eq 1 ]; then
    continue
  fi
  # keep this session's database, report and log under its number
  cp "$BUILD_DIR/6_2_eco.odb" "$BUILD_DIR/6_2_eco_last.odb"
  cp "$log" "$BUILD_DIR/logs/6_2_eco_session${number}_$label.log"
  report="$BUILD_DIR/reports/6_2_eco_$label.rpt"
  if [ -f "$report" ]; then
    cp "$report" "$BUILD_DIR/reports/6_2_eco_session${number}_$label.rpt"
  fi
  last_report="$BUILD_DIR/reports/6_2_eco_session${number}_$label.rpt"
  last_label="$number ($session)"
  ended_kinds="$ended_kinds$session "
  source_stage=6_2_eco
done
