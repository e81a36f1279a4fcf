#!/bin/bash
set -u

name=$1
damaged=$2
test_name=$3
message=$4
build=${BUILD:-build}
verilator=${VERILATOR:-verilator}
threads=${THREADS:-3}
work=$build/bench_cases/$name
rm -rf "$work"
mkdir -p "$work/rtl"

# copy of the RTL with one file damaged by the case
cp rtl/*.sv "$work/rtl/"
sed -f "tests/cases/$name.sed" "rtl/$damaged" > "$work/rtl/$damaged"
if cmp -s "rtl/$damaged" "$work/rtl/$damaged"; then
  echo "FAIL: tests/cases/$name.sed changed nothing in rtl/$damaged"
  exit 1
fi

# files in the order of the design description
files=$(python3 -c '
import json, sys
design = json.load(open("designs/xc_core.json"))
print(" ".join(design["files"] + design["bench"]["files"]))
') || { echo "FAIL: designs/xc_core.json unreadable"; exit 1; }
files=${files//rtl\//$work/rtl/}

$verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j "$threads" \
  --top-module xc_core_tb --Mdir "$work/obj" -o bench tests/idle_power/clock_gates.v $files > "$work/build.log" 2>&1 \
  || { echo "FAIL: bench build, see $work/build.log"; exit 1; }

timeout 120 "$work/obj/bench" +test="$test_name" +period_ns=12.86 > "$work/run.log" 2>&1
if grep -q '^BENCH PASS' "$work/run.log"; then
  echo "FAIL: $name passed the $test_name run"
  exit 1
fi
if ! grep -q -F -- "$message" "$work/run.log"; then
  echo "FAIL: $name failed the $test_name run without: $message"
  grep -m 3 -E 'ERROR|BENCH' "$work/run.log"
  exit 1
fi
echo "$name: $test_name run failed with: $message"
