#!/bin/bash
set -u

build=${BUILD:-build}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=$build/reset_sim
mkdir -p "$work"

# Icarus cannot run the fault injection of the 1 KB model, so it is cut from a copy.
# Without the sram_fault plusarg the copy behaves as the original.
sed -e '/^  \/\/ fault injection/,/^  \/\/ port 0/{/^  \/\/ port 0/!d}' -e '/fault_mask1 <=/d' -e 's/ ^ fault_mask1;/;/' \
  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v > "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"
if grep -q fault "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"; then
  echo "FAIL: fault injection left in the copy of the 1 KB SRAM model"
  exit 1
fi

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/xc_core.vvp" -s xc_core_reset_tb \
  tests/four_state_reset/xc_core_reset_tb.sv "$build/xc_core/1_synth.v" "$build/xc_slice/1_synth.v" \
  "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" || exit 1
vvp -n "$work/xc_core.vvp" "$@" | tee "$work/reset.log"

grep -q '^PASS' "$work/reset.log"
