#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 DESIGN [--db FILE | --netlist FILE | --final] [--macro MODULE=NETLIST]... [--report FILE | --no-report]"
  echo "       [--simulator verilator|icarus] [--zero-load [--valid-before-reset]] [--out DIR]"
  echo "  DESIGN is aed_tile or aed_top. The netlist is written from build/DESIGN/4_place.odb unless given;"
  echo "  --final takes build/DESIGN/6_final.v. Each macro is simulated from its own netlist, by default"
  echo "  build/MODULE/6_final.v. --zero-load then loads a 0 into every scan flop, applies rst_n alone and"
  echo "  with axi_rst_n, and checks that cor_valid stays low (top only); --valid-before-reset also requires"
  echo "  cor_valid high between the load and the reset, which shows that the load reached the done qualifier."
}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

[ $# -ge 1 ] || { usage; exit 2; }
design=$1
shift
db=build/$design/4_place.odb
netlist=
report=build/$design/reports/scan_chains.rpt
out=build/scan_shift/$design
simulator=${SCAN_SHIFT_SIMULATOR:-verilator}
threads=${SCAN_SHIFT_THREADS:-4}
run_limit=${SCAN_SHIFT_SECONDS:-900}
zero_load=()
declare -A macro_netlists=()
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

while [ $# -gt 0 ]; do
  case "$1" in
    --db) db=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --final) netlist=build/$design/6_final.v; shift ;;
    --macro) macro_netlists[${2%%=*}]=${2#*=}; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --no-report) report=; shift ;;
    --simulator) simulator=$2; shift 2 ;;
    --zero-load) zero_load+=(--zero-load); shift ;;
    --valid-before-reset) zero_load+=(--valid-before-reset); shift ;;
    --out) out=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

# check the tools and inputs
case "$simulator" in
  verilator) tools="verilator make" ;;
  icarus) tools="iverilog vvp" ;;
  *) fail "cannot run: unknown simulator $simulator" ;;
esac
for tool in openroad python3 $tools; do
  command -v "$tool" >/dev/null || fail "cannot run: $tool is not installed"
done
[ -z "$report" ] || [ -f "$report" ] || fail "cannot run: chain report $report is missing"
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "cannot run: netlist $netlist is missing"
else
  [ -f "$db" ] || fail "cannot run: database $db is missing"
fi

# find the design's macros, each simulated from its own netlist
macros=$(python3 - "$design" <<'EOF'
import glob, json, sys
for path in ['design.json'] + sorted(glob.glob('designs/*.json')):
    description = json.load(open(path))
    if description.get('top') == sys.argv[1]:
        print(' '.join(description.get('macros', [])))
        sys.exit(0)
sys.exit(1)
EOF
) || fail "cannot run: no design description names $design as its top"
macro_arguments=()
macro_files=()
for macro in $macros; do
  file=${macro_netlists[$macro]:-build/$macro/6_final.v}
  [ -f "$file" ] || fail "cannot run: netlist $file of macro $macro is missing"
  macro_arguments+=("$macro=$file")
  macro_files+=("$file")
  echo "scan_shift: macro $macro from $file"
done

rm -rf "$out"
mkdir -p "$out"

# list the flow's Liberty files and write the netlist from the database
cat > "$out/netlist.tcl" <<EOF
source flow/common/platform.tcl
set channel [open $out/liberty.txt w]
puts \$channel [join [liberty_files tt] "\n"]
close \$channel
if {"$netlist" eq ""} {
  read_db $db
  write_verilog $out/netlist.v
}
EOF
if [ -z "$netlist" ]; then
  echo "scan_shift: writing the netlist of $db"
fi
openroad -exit -no_init -no_splash "$out/netlist.tcl" > "$out/openroad.log" 2>&1 \
  || fail "openroad failed, see $out/openroad.log"
[ -n "$netlist" ] || netlist=$out/netlist.v
[ -s "$netlist" ] || fail "no netlist was written, see $out/openroad.log"
mapfile -t liberty < "$out/liberty.txt"
echo "scan_shift: $design from $netlist"
if [ -n "$report" ] && [ "$report" -nt "$netlist" ]; then
  echo "scan_shift: note that $report is newer than the netlist, so it may come from a later placement"
fi

# write the cell models, trace the chains and write the bench
echo "scan_shift: cell models from ${#liberty[@]} Liberty files"
mapfile -t gates < <(grep -hoE '^ *ICG[A-Za-z0-9_]*' "$netlist" "${macro_files[@]}" | tr -d ' ' | sort -u)
python3 tests/models/liberty_models.py --liberty "${liberty[@]}" --netlist "$netlist" "${macro_files[@]}" \
  --skip "${gates[@]}" --out "$out/cells.v" || fail "cell models could not be written"
echo "scan_shift: tracing the chains"
python3 tests/scan_shift_tb.py --netlist "$netlist" --macro "${macro_arguments[@]}" \
  ${report:+--report "$report"} --liberty "${liberty[@]}" --bench "$out/scan_shift_tb.sv" \
  --clock-gates "$out/clock_gates.v" --copies "$out/netlists" "${zero_load[@]+"${zero_load[@]}"}" \
  || fail "the bench could not be written"
sources=("$out/cells.v" "$out/clock_gates.v" "$out"/netlists/*.v "$out/scan_shift_tb.sv")

# compile
echo "scan_shift: compiling with $simulator"
start=$(date +%s)
if [ "$simulator" = verilator ]; then
  # Keep each macro a module of its own, so that its code is compiled once for all its instances.
  {
    echo '`verilator_config'
    for macro in $macros; do
      echo "no_inline -module \"$macro\""
    done
  } > "$out/verilator.vlt"

  # Leave out the DFG optimizer, which cut Verilator's own time on the top from 172 s to 125 s. The shift
  # runs in seconds either way.
  timeout "$run_limit" verilator --binary --timing --timescale 1ns/1ps -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -j "$threads" --Mdir "$out/verilator" -o scan_shift \
    "$out/verilator.vlt" "${sources[@]}" > "$out/compile.log" 2>&1
  result=$?
  command=("$out/verilator/scan_shift")
else
  timeout "$run_limit" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "${sources[@]}" \
    > "$out/compile.log" 2>&1
  result=$?
  command=(vvp -n "$out/scan_shift.vvp")
fi
if [ "$result" -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  [ "$result" -ne 124 ] || fail "compile timed out after $run_limit s"
  fail "compile failed, see $out/compile.log"
fi
echo "scan_shift: compiled in $(($(date +%s) - start)) s"

# shift in test mode
start=$(date +%s)
timeout "$run_limit" "${command[@]}" 2>&1 | tee "$out/simulation.log"
result=${PIPESTATUS[0]}
echo "scan_shift: simulated in $(($(date +%s) - start)) s"
[ "$result" -ne 124 ] || fail "simulation timed out after $run_limit s"
[ "$result" -eq 0 ] || fail "$simulator exited with status $result"
grep -Eq '^scan_shift: PASS, [0-9]+ chains$' "$out/simulation.log" || fail "$design, see $out/simulation.log"
echo "scan_shift: PASS"
