#!/usr/bin/env bash
# Directed simulation of the plan's reset, handshake and tag points

set -euo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/plan_points}
threads=${THREADS:-2}
mkdir -p "$out"

# build the top with the directed bench
echo "plan points: building in $out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j "$threads" \
  --top-module aed_plan_points_tb -o aed_plan_points_tb --Mdir "$out/obj" \
  tests/models/icg_model.v $files tb/aed_plan_points_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

# run and judge by the bench's last verdict line
echo "plan points: running, log $out/sim.log"
"$out/obj/aed_plan_points_tb" > "$out/sim.log" 2>&1 || { tail -n 20 "$out/sim.log"; exit 1; }
grep -E '^(CHECK|ERROR|plan points)' "$out/sim.log"
if ! grep -q '^plan points: PASS$' "$out/sim.log"; then
  echo "plan points: FAIL"
  exit 1
fi
