set libraries $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $libraries/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $libraries/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

set work $::env(POWER_WORK)
read_verilog $work/xc_slice.v
read_verilog $work/xc_core.v
link_design xc_core

create_clock -name clk -period 12.86 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

# parasitics
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(SLICE_SPEF) ne ""} {
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(SLICE_SPEF)
  }
}

# activity of one window
set window $::env(POWER_WINDOW)
read_vcd -scope TOP/xc_core_power_tb/dut $work/$window.vcd
report_activity_annotation > $work/$window.activity.txt
report_power -digits 4 > $work/$window.power.txt
report_power -digits 4 -instances [get_cells {u_slice* *.u_sram}] > $work/$window.instances.txt
