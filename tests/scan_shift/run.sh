#!/bin/bash
set -u

level=${1:-xc_slice}
build=${BUILD:-build}
database=${2:-$build/$level/5_place.odb}
partition=${3:-$build/xc_slice/5_place.odb}
openroad=${OPENROAD:-openroad}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
output=$build/scan_sim
if [ "$level" = xc_core ]; then
  output=$build/scan_sim_top
fi
work=$output/$level
if [ $# -ge 2 ]; then
  work=$output/$(basename "$database" .odb)
fi
mkdir -p "$work"

netlist() {
  SCAN_INPUT=$1 SCAN_NETLIST=$2 $openroad -no_init -exit -threads 4 -log "$2.log" tests/scan_shift/write_netlist.tcl > /dev/null || exit 1
}

netlists=$work/$level.v
netlist "$database" "$work/$level.v"
sources="tests/scan_shift/${level}_scan_tb.sv $work/$level.v"
if [ "$level" = xc_core ]; then
  netlist "$partition" "$work/xc_slice.v"
  netlists="$netlists $work/xc_slice.v"
  sources="$sources $work/xc_slice.v tests/scan_shift/sram_shells.v"
fi

python3 tests/scan_shift/scan_chains.py "$level" $netlists --plusargs "$work/lengths.args"
traced=$?

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/shift.vvp" -s ${level}_scan_tb \
  $sources "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" || exit 1
timeout 3600 vvp -n "$work/shift.vvp" $(cat "$work/lengths.args") | tee "$work/shift.log"

if [ $traced -eq 0 ] && grep -q '^PASS' "$work/shift.log"; then
  echo "PASS: scan chains of $level"
  exit 0
fi
echo "FAIL: scan chains of $level"
exit 1
