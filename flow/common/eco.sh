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
trap 'status=$?; if [ "$status" -ne 0 ]; then rm -f "$BUILD_DIR/6_2_eco.odb"; fi' EXIT

source_stage=6_route
for session in "$@"; do
  mode=${session%%:*}
  corners=${session#*:}
  corners=${corners//_/ }
  label=${mode}_${session#*:}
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
        *" $pin "*) echo "eco: DRT-1231 again on $pin, whose net was held" >&2; exit 1 ;;
      esac
      cp "$log" "$BUILD_DIR/logs/6_2_eco_${label}_attempt$attempt.log"
      echo "eco: no access point for $pin (DRT-1231); session $session runs again with its net held"
      hold_pins="$hold_pins $pin"
      continue
    fi
    net=$(sed -n "s/.*RSZ-0074\] Failed to build tree from global routes for pin '[^']*' and net '\([^']*\)'.*/\1/p" "$log" | tail -n 1)
    if [ -z "$net" ] || [ "$attempt" -eq "$attempts" ]; then
      echo "eco: session $session failed (see $log)" >&2
      exit 1
    fi
    case " $dont_touch " in
      *" $net "*) echo "eco: RSZ-0074 again on $net, which was held" >&2; exit 1 ;;
    esac
    cp "$log" "$BUILD_DIR/logs/6_2_eco_${label}_attempt$attempt.log"
    echo "eco: no buffer tree for $net from its global route (RSZ-0074); session $session runs again with it held"
    dont_touch="$dont_touch $net"
  done
  source_stage=6_2_eco
done
