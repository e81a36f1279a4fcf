set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set slice_dir $::env(SLICE_VIEWS)
set core_dir $::env(CORE_DIR)

# timing views
# the srams have only a typical view, read at both corners from run-time copies without their 0.04 ns slew limit
define_corners slow fast
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {slow fast} {
    read_liberty -corner $corner $slice_dir/xc_slice_$corner.lib
    read_liberty -corner $corner $core_dir/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_liberty -corner $corner $core_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
}
