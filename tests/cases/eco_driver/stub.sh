#!/bin/bash
# Stand-in for openroad in the ECO driver's self-test: each repair call succeeds or stops on DRT-1231 by its
# order in the scenario, and writes a database and a session report as flow/common/eco.tcl does
set -u
B=$BUILD_DIR
mkdir -p $B/reports
if [ "$ECO_STEP" = extract ]; then echo "stub: extract $MODE $CORNERS from $SOURCE"; exit 0; fi
n=$(cat $B/count 2>/dev/null || echo 0); n=$((n+1)); echo $n > $B/count
label=${MODE}_${CORNERS// /_}
echo "stub: repair call $n, $MODE $CORNERS from $SOURCE, hold pins [$ECO_HOLD_PINS]"
case "${SCENARIO}:$n" in
  keep:1|keep:2|keep:5|fail:1|unmet:1|unmet:2) ;;   # success
  keep:3|keep:4|fail:2|unmet:3|unmet:4) echo '[ERROR DRT-1231] Pin u_x\[1\]$_DFF_/SE does not have access point'; exit 1 ;;
  *) echo "stub: unexpected call"; exit 1 ;;
esac
echo "db from call $n" > $B/6_2_eco.odb
f=0; [ "$SCENARIO:$n" = unmet:2 ] && f=3
printf "after, extracted\nfunc   failing setup endpoints $f, hold endpoints 0\nfunc   slew violations 0, capacitance violations 0\n" > $B/reports/6_2_eco_$label.rpt
exit 0
