set corner $::env(CORNER)

# liberty of one corner
# the srams have a typical view only, so the slow and fast models of the top are estimates
set library(slow) sky130_fd_sc_hd__ss_100C_1v60
set library(typical) sky130_fd_sc_hd__tt_025C_1v80
set library(fast) sky130_fd_sc_hd__ff_n40C_1v95
set views $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $views/sky130_fd_sc_hd/lib/$library($corner).lib
read_liberty $views/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $views/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(VIEWS_SLICE_LIB)

read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# write_timing_model adds source latency to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name xc_core_$corner -cell_name xc_core $::env(VIEWS_LIB)
