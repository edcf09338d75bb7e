#!/bin/sh
# usage: tb/run.sh [RUN...], every run of design.json by default, e.g. "test=case case=tests/cases/basic.hex"
set -u
cd "$(dirname "$0")/.."
build=build/tb
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
  --top-module mcl_lane_tb -Mdir "$build/obj" -o mcl_lane_tb -y rtl \
  $rtl sim/sram/*.sv sim/cells/*.sv $bench > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "bench build failed"
  exit 1
fi

if [ $# -eq 0 ]; then
  eval "set -- $(python3 -c 'import json, shlex; print(" ".join(shlex.quote(run.replace("+", "")) for run in json.load(open("design.json"))["bench"]["plusargs"]))')"
fi

status=0
for run in "$@"; do
  name=$(echo "$run" | tr ' /=' ',__')
  start=$(date +%s.%N)
  plusargs=$(for word in $run; do printf '+%s ' "$word"; done)
  "$build/obj/mcl_lane_tb" $plusargs +period_ns=1.0 > "$build/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v "^- " "$build/$name.log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$build/$name.log"; then
    verdict="FAIL"
    status=1
    grep -m 5 -e ERROR -e "%Error" "$build/$name.log"
  else
    verdict="PASS"
  fi
  printf '%-45s %s %6.2f s\n' "$run" "$verdict" "$seconds"
  grep '^FIGURE' "$build/$name.log" | sed 's/^/    /'
done
exit $status
