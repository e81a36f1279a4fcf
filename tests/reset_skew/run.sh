#!/bin/bash
set -u

build=${BUILD:-build}
verilator=${VERILATOR:-verilator}
threads=${THREADS:-3}
work=$build/reset_skew
rm -rf "$work"
mkdir -p "$work"

# the run holds the request synchroniser inside the APB core, so it is built apart from the design's bench
files=$(python3 -c '
import json
design = json.load(open("designs/xc_core.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
') || { echo "FAIL: designs/xc_core.json unreadable"; exit 1; }

$verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -DBENCH_INSIDE -j "$threads" \
  --top-module xc_core_tb --Mdir "$work/obj" -o bench tests/idle_power/clock_gates.v $files > "$work/build.log" 2>&1 \
  || { echo "FAIL: bench build, see $work/build.log"; exit 1; }

timeout 120 "$work/obj/bench" +test=reset_skew +period_ns=12.86 > "$work/run.log" 2>&1
status=$?
grep -E 'phases not refused|ERROR|BENCH' "$work/run.log" | head -30
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL: reset_skew run, exit $status, see $work/run.log"
  exit 1
fi
echo "reset_skew: BENCH PASS"
