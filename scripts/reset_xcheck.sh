#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

out=build/reset_xcheck
added=()
netlist=
tile=
design=design.json
run_limit=${RESET_XCHECK_SECONDS:-900}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

usage() {
  echo "usage: $0 [--design FILE.json | --netlist FILE [--tile FILE]] [--out DIR] [--add FILE.sv]..."
  echo "  --design simulates the RTL that FILE.json lists (design.json when not given)"
  echo "  --netlist simulates the top from its gate-level netlist and checks only the top's and the tiles' pins;"
  echo "  the tiles come from their RTL, or from the netlist given with --tile"
  echo "  --add compiles FILE.sv as a second top module named like the file (a test case)"
}

fail() {
  echo "reset_xcheck: $*"
  echo "reset_xcheck: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --add) added+=("$2"); shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --tile) tile=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done

# check the tools
[ -n "$netlist" ] || [ -z "$tile" ] || fail "cannot run: --tile needs --netlist"
tools="iverilog vvp python3"
[ -z "$netlist" ] || tools="$tools openroad"
for tool in $tools; do
  command -v "$tool" >/dev/null || fail "cannot run: $tool is not installed"
done

# add_design_files DESCRIPTION adds the RTL files that a design description lists
sources=()
add_design_files() {
  local files file
  files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1") \
    || fail "cannot run: $1 could not be read"
  [ -n "$files" ] || fail "cannot run: $1 lists no files"
  while read -r file; do
    [ -f "$file" ] || fail "cannot run: $file is missing"
    sources+=("$file")
  done <<< "$files"
}

rm -rf "$out"
mkdir -p "$out"
defines=()
if [ -z "$netlist" ]; then
  # collect the RTL from the design description
  add_design_files "$design"
else
  [ -f "$netlist" ] || fail "cannot run: netlist $netlist is missing"
  [ -z "$tile" ] || [ -f "$tile" ] || fail "cannot run: tile netlist $tile is missing"
  defines=(-DGATE_LEVEL)
  netlists=("$netlist")
  [ -z "$tile" ] || netlists+=("$tile")
  echo "reset_xcheck: top from $netlist, tiles from ${tile:-their RTL}"

  # copy the netlists with instances renamed apart from nets
  mkdir -p "$out/netlists"
  python3 - "$out/netlists" "${netlists[@]}" <<'EOF' || fail "the netlists could not be copied"
import os
import sys
sys.path.insert(0, 'tests')
import scan_shift_tb
for path in sys.argv[2:]:
    netlist = scan_shift_tb.read_netlist(path)
    copy = os.path.join(sys.argv[1], f'{netlist.name}.v')
    renamed = scan_shift_tb.write_simulation_copy(path, netlist, copy)
    print(f'reset_xcheck: {netlist.name} from {path}, {len(renamed)} instances renamed in {copy}')
EOF
  [ -f "$out/netlists/aed_top.v" ] || fail "cannot run: $netlist does not hold aed_top"
  sources+=("$out/netlists/aed_top.v")
  if [ -n "$tile" ]; then
    [ -f "$out/netlists/aed_tile.v" ] || fail "cannot run: $tile does not hold aed_tile"
    sources+=(rtl/aed_pkg.sv "$out/netlists/aed_tile.v")
  else
    add_design_files designs/aed_tile.json
  fi

  # model the cells from the flow's Liberty files, and the clock gate with the RTL's own model
  cat > "$out/liberty.tcl" <<EOF
source flow/common/platform.tcl
set channel [open $out/liberty.txt w]
puts \$channel [join [liberty_files tt] "\n"]
close \$channel
EOF
  openroad -exit -no_init -no_splash "$out/liberty.tcl" > "$out/openroad.log" 2>&1 \
    || fail "openroad failed, see $out/openroad.log"
  mapfile -t liberty < "$out/liberty.txt"
  gates=$(grep -hoE '^ *ICG[A-Za-z0-9_]*' "${netlists[@]}" | tr -d ' ' | sort -u | grep -vx ICGx2_ASAP7_75t_L)
  [ -z "$gates" ] || fail "cannot run: no model of the clock gates" $gates
  python3 tests/models/liberty_models.py --liberty "${liberty[@]}" --netlist "${netlists[@]}" \
    --skip ICGx2_ASAP7_75t_L --out "$out/cells.v" || fail "cell models could not be written"
  sources+=("$out/cells.v")
fi
sources+=(tests/models/icg_model.v tests/reset_xcheck_tb.sv)
roots=(-s reset_xcheck_tb)
for file in "${added[@]+"${added[@]}"}"; do
  [ -f "$file" ] || fail "cannot run: $file is missing"
  sources+=("$file")
  roots+=(-s "$(basename "${file%.*}")")
done

# compile
echo "reset_xcheck: compiling ${#sources[@]} files into $out/reset_xcheck.vvp"
if ! iverilog -g2012 "${defines[@]+"${defines[@]}"}" -o "$out/reset_xcheck.vvp" "${roots[@]}" "${sources[@]}" \
    > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  fail "compile failed, see $out/compile.log"
fi

# Run with both resets asserted from power-up, then with both released for four edges first, so that the
# reset synchronizers have resolved before the assertion.
status=0
for edges in 0 4; do
  log=$out/power_up_$edges.log
  echo "reset_xcheck: run with $edges edges before the resets are asserted, log $log"
  timeout "$run_limit" vvp -n "$out/reset_xcheck.vvp" "+power_up_edges=$edges" 2>&1 | tee "$log"
  result=${PIPESTATUS[0]}
  if [ "$result" -eq 124 ]; then
    echo "reset_xcheck: run timed out after $run_limit s"
    status=1
  elif [ "$result" -ne 0 ]; then
    echo "reset_xcheck: vvp exited with status $result"
    status=1
  elif ! grep -Eq '^reset_xcheck: PASS after [0-9]+ edges$' "$log" || grep -q '^ERROR' "$log"; then
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "reset_xcheck: FAIL"
  exit 1
fi
echo "reset_xcheck: PASS"
