#!/bin/bash
set -u

name=$1
top_database=$2
slice_database=$3
top_spef=${TOP_SPEF:-}
slice_spef=${SLICE_SPEF:-}
build=${BUILD:-build}
openroad=${OPENROAD:-openroad}
yosys=${YOSYS:-yosys}
verilator=${VERILATOR:-verilator}
sta=${STA:-sta}
pdk=${PDK_ROOT:-/opt/pdk}
threads=${THREADS:-4}
root=$(pwd)
work=$build/idle_power/$name
mkdir -p "$work"

for file in "$top_database" "$slice_database" $top_spef $slice_spef; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# netlists without taps and fillers
SCAN_INPUT=$top_database SCAN_NETLIST=$work/xc_core.v $openroad -no_init -exit -threads $threads -log "$work/xc_core.v.log" \
  tests/scan_shift/write_netlist.tcl > /dev/null || { echo "FAIL: no netlist from $top_database"; exit 1; }
SCAN_INPUT=$slice_database SCAN_NETLIST=$work/xc_slice.v $openroad -no_init -exit -threads $threads -log "$work/xc_slice.v.log" \
  tests/scan_shift/write_netlist.tcl > /dev/null || { echo "FAIL: no netlist from $slice_database"; exit 1; }

# cell models from the typical library, which gives the clock gates no function
liberty=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
$yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
  || { echo "FAIL: no cell models"; exit 1; }

# gate-level bench
# The trace code takes up to ten minutes a file to compile with optimisation and seconds without,
# and the unoptimised bench runs in under a minute, so the C++ is compiled at -O0.
# Names that start with an underscore are traced, because most generated nets and cells have one.
# The object folder is built afresh, since its dependency files name the checkout that built it.
rm -rf "$work/obj"
$verilator --cc --exe --build -j $threads --timing --trace --trace-underscore --timescale 1ns/1ps \
  --top-module xc_core_power_tb -Wno-fatal -Wno-lint -Wno-style --x-assign fast --x-initial fast \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" \
  "$work/cells.v" "$root/tests/idle_power/clock_gates.v" "$work/xc_core.v" "$work/xc_slice.v" \
  "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$root/tests/idle_power/xc_core_power_tb.sv" "$root/tests/idle_power/main.cpp" > "$work/verilator.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/verilator.log"
  echo "FAIL: the gate-level bench did not build"
  exit 1
fi

rm -f "$work"/*.vcd "$work"/*.activity.txt "$work"/*.power.txt "$work"/*.instances.txt
timeout 1200 "$work/obj/Vxc_core_power_tb" +out="$work" +cases=tests/cases > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
if [ $status -ne 0 ] || ! grep -q '^PASS' "$work/bench.log" || grep -q '^FAIL' "$work/bench.log"; then
  echo "FAIL: gate-level simulation of $name"
  exit 1
fi

# power of each window
for window in full idle_commit idle_reset; do
  PDK_ROOT=$pdk POWER_WORK=$work POWER_WINDOW=$window TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef \
    timeout 1200 $sta -no_splash -exit tests/idle_power/power.tcl > "$work/$window.log" 2>&1
  if [ $? -ne 0 ] || grep -q '^Error' "$work/$window.log"; then
    tail -5 "$work/$window.log"
    echo "FAIL: power of the $window window"
    exit 1
  fi
done

echo "top: $top_database, parasitics ${top_spef:-none}"
echo "partition: $slice_database, parasitics ${slice_spef:-none}"
[ -z "$top_spef" ] && echo "wire load of the top not included"
[ -z "$slice_spef" ] && echo "wire load of the partitions not included"
python3 tests/idle_power/power_ratio.py "$work"
