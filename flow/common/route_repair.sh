#!/usr/bin/env bash
# Rounds of route repair on a routed database
#
# The route stops after a fixed iteration (flow.mk) and lists its markers in reports/6_route_drc.rpt.
# Each round is a session of flow/common/route_repair.tcl with CONTINUE=1, in which the router runs
# again on the database that the round before kept. In a session on a routed database the router's
# iterations 0 to 2 only route what is unrouted, and its 3rd is the first that rips up at markers
# (run R010: 57 markers, 385 at its own first check, 31 after its 3rd); at a few dozen markers it then
# starts iterations of its "guides tiles" kind, one of which took 58 minutes for 8 markers (R006). So
# each round ends after the 3rd iteration (ROUND_END_ITERATION), and rounds go on, up to REPAIR_ROUNDS,
# while each leaves fewer markers than the one before. When they stop with markers left, one more session
# moves the cells with a pin on a marker's net out of the markers' windows and frees the wires around them
# (MOVE=1), on the last round's database, through the route's 10th iteration (run G024: 19 markers that two
# rounds kept, in three spots of M2, cleared with 20 cells moved and 388 nets freed, in 44 minutes).
set -euo pipefail
: "${DESIGN:?}" "${BUILD_DIR:?}"
openroad=${OPENROAD:-openroad}
rounds=${REPAIR_ROUNDS:-4}
round_end=${ROUND_END_ITERATION:-3}
report=$BUILD_DIR/reports/6_route_drc.rpt
source=6_route
count_markers() { grep -c "^violation type" "$1" || true; }
before=$(count_markers "$report")
rm -f "$BUILD_DIR"/6_route_round*.odb
mkdir -p "$BUILD_DIR/logs"
# In a session on a routed database the router can stop with DRT-1231 (a pin without an access
# point) on a net that no marker touches (runs R016 and R017: a scan flop's SE pin). The round then
# runs again from the same database with the wires of that pin's net freed, up to five pins a round.
for round in $(seq 1 "$rounds"); do
  label=6_route_repair_round$round
  free_pins=""
  for attempt in 1 2 3 4 5 6; do
    echo "route repair: round $round from $source.odb, $before markers${free_pins:+, freeing the nets of$free_pins}"
    if SOURCE=$source KEEP_AS=6_route_round$round LABEL=$label CONTINUE=1 REPORT=$report \
        FREE_PINS="$free_pins" ROUTE_END_ITERATION=$round_end "$openroad" -no_init -no_splash -exit \
        flow/common/route_repair.tcl 2>&1 | tee "$BUILD_DIR/logs/$label.log"; then
      rm -f "$BUILD_DIR"/6_route_round*.odb
      exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$BUILD_DIR/logs/$label.log" | tail -n 1)
    if [ -f "$BUILD_DIR/6_route_round$round.odb" ] || [ -z "$pin" ] || [ "$attempt" -eq 6 ]; then
      break
    fi
    case " $free_pins " in
      *" $pin "*) echo "route repair: DRT-1231 again on $pin, whose net was freed"; exit 1 ;;
    esac
    cp "$BUILD_DIR/logs/$label.log" "$BUILD_DIR/logs/${label}_attempt$attempt.log"
    echo "route repair: no access point for $pin (DRT-1231); round $round runs again with its net freed"
    free_pins="$free_pins $pin"
  done
  if [ ! -f "$BUILD_DIR/6_route_round$round.odb" ]; then
    echo "route repair: round $round kept no database"
    exit 1
  fi
  report=$BUILD_DIR/reports/${label}_drc.rpt
  after=$(count_markers "$report")
  if [ "$after" -ge "$before" ]; then
    echo "route repair: round $round left $after markers, not fewer than $before"
    break
  fi
  before=$after
  source=6_route_round$round
done

# move the cells beside the markers that the rounds left
echo "route repair: moving the cells beside $after markers, from 6_route_round$round.odb"
if SOURCE=6_route_round$round KEEP_AS=6_route_move LABEL=6_route_repair_move REPORT=$report MOVE=1 \
    ROUTE_END_ITERATION=${MOVE_END_ITERATION:-10} "$openroad" -no_init -no_splash -exit \
    flow/common/route_repair.tcl 2>&1 | tee "$BUILD_DIR/logs/6_route_repair_move.log"; then
  rm -f "$BUILD_DIR"/6_route_round*.odb "$BUILD_DIR/6_route_move.odb"
  exit 0
fi
echo "route repair: markers left after moving the cells beside them"
exit 1
