#!/bin/sh
# usage: scripts/four_state.sh [RTL_DIR], rtl/ by default
set -u
cd "$(dirname "$0")/.."
build=build/four_state
rtl_dir=${1:-rtl}
mkdir -p "$build"

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in json.load(open("design.json"))["files"]))' "$rtl_dir")
if [ -z "$rtl" ]; then
  echo "no RTL files in design.json"
  echo "FOUR-STATE FAIL"
  exit 1
fi

# The bench comes first so that its timescale also covers the RTL. Icarus skips the concurrent assertions, and the
# immediate ones still run.
start=$(date +%s.%N)
iverilog -g2012 -gsupported-assertions -s mcl_lane_four_state_tb -o "$build/four_state.vvp" \
  tb/four_state_tb.sv $rtl sim/sram/*.sv sim/cells/*.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi

timeout 600 vvp -n "$build/four_state.vvp" > "$build/run.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -e "^ERROR" -e "^data outputs" -e "edges checked" "$build/run.log"
verdict=$(tail -n 1 "$build/run.log")
printf 'four-state run %.1f s\n' "$seconds"
if [ $status -ne 0 ] || [ "$verdict" != "FOUR-STATE PASS" ]; then
  if [ "$verdict" != "FOUR-STATE FAIL" ]; then
    tail -n 5 "$build/run.log"
  fi
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
