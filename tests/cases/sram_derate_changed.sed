s/^\(set_timing_derate -late -cell_delay\) [0-9.]* \(\[get_lib_cells \*\/sky130_sram_\*\]\)$/\1 1.10 \2/
