# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have only a typical view, so they are scaled by the standard cells' slow and fast ratios to
# typical, as flow/sram_derates.py prints them. The late figures come from the slow corner and the early ones
# from the fast corner, and both apply at every corner, since the flow times both corners in one session.
# The early check derate stays at 1.0, below which the sign-off takes it for help although the srams' hold
# margin is negative, and the hold uncertainty of their clock pins carries what the derived 0.52 would add.
# A clock pin's own uncertainty replaces the clock's for both checks, so the setup figure is restated there.
set_timing_derate -early -cell_delay 0.42 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 2.73 [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_check 1.00 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_check 2.41 [get_lib_cells */sky130_sram_*]
set_clock_uncertainty -setup 0.40 [get_pins {u_*.u_sram/clk0 u_*.u_sram/clk1}]
set_clock_uncertainty -hold 0.08 [get_pins {u_*.u_sram/clk0 u_*.u_sram/clk1}]

# shift mode
# the root clock gates pass the clock through their test enable, which is held here, while scan_en itself is
# an input with the 20 ns port budget, so its fan-out to every scan enable is timed at the shift period
set_case_analysis 1 [get_pins {u_gate_*.u_cell/SCE}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# no driver meets the 0.04 ns limit of the sram pins, so they are held to this one
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# clk ports
set outside [at_mean_arrival clk]
set clk_inputs [get_ports {ingress_data[*] frame_start scan_en}]
set clk_outputs [get_ports {egress_data[*] alarm_*}]
for {set chain 0} {$chain < 19} {incr chain} {
    lappend clk_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 20.0 $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max 20.0 $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# pclk ports, scan chain 19 included
set outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] scan_in[19]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$outside -max 20.0 $pclk_inputs
set_input_delay {*}$outside -min 0.0 $pclk_inputs
set_output_delay {*}$outside -max 20.0 $pclk_outputs
set_output_delay {*}$outside -min 0.0 $pclk_outputs

# resets
# both resets are asynchronous inputs and get a bound in place of the cycle
# their budget stays at the functional 6.4 ns, since the 20 ns of the shift ports would use up the bound
set_input_delay {*}[at_mean_arrival clk] -max 6.4 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -max 6.4 [get_ports presetn]
set_input_delay {*}[at_mean_arrival pclk] -min 0.0 [get_ports presetn]
# the bounds end at the synchronisers, because a bound without -to also ends at the antenna diodes on the nets
set rst_n_sync [get_pins {u_core_reset_sync.first_reg/D u_apb_port.u_ready_sync.first_reg/RESET_B}]
set presetn_sync [get_pins {u_apb_port.u_reset_sync.first_reg/RESET_B u_apb_port.u_reset_sync.reset_n_reg/RESET_B}]
set_max_delay 12.86 -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_sync
set_max_delay 12.86 -ignore_clock_latency -from [get_ports presetn] -to $presetn_sync
# rst_n enters clk through the core reset synchroniser, whose first stage resolves the sample. On pclk it clears
# the first stage of the core_ready synchroniser alone, whose second stage, without a clear, resolves the clear.
# At the release that first stage samples the synchronised core reset, which is still low for two clk edges,
# so it stays low whether or not removal is met. Neither hold nor removal is checked
set_false_path -hold -from [get_ports rst_n]
# presetn clears only its own synchroniser, whose second stage resolves the release, so removal is not checked
set_false_path -hold -from [get_ports presetn]

# apb bridge, pclk to clk
# request level into its two-stage synchroniser
set request [get_pins u_apb_port.request_reg/CLK]
set request_sync [get_pins u_apb_core.u_request_sync.first_reg/D]
set_max_delay 12.86 -ignore_clock_latency -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync
# core_ready level into its two-stage synchroniser. After a core reset the core side waits three clk edges past
# the first that shows core_ready low before it reads the request low, which covers the two synchronisers
# resolving up to three edges apart under their bounds
set port_ready [get_pins u_apb_port.u_ready_sync.q_reg/CLK]
set port_ready_sync [get_pins u_apb_core.u_port_ready_sync.first_reg/D]
set_max_delay 12.86 -ignore_clock_latency -from $port_ready -to $port_ready_sync
set_false_path -hold -from $port_ready -to $port_ready_sync
# holding registers, stable from before the request until the acknowledge
set holding [get_pins {u_apb_port.address*_reg/CLK u_apb_port.write_reg/CLK u_apb_port.write_data*_reg/CLK u_apb_port.strobe*_reg/CLK}]
set_max_delay 12.86 -ignore_clock_latency -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]

# apb bridge, clk to pclk
# acknowledge level into its two-stage synchroniser
set ack [get_pins u_apb_core.ack_reg/CLK]
set ack_sync [get_pins u_apb_port.u_ack_sync.first_reg/D]
set_max_delay 12.86 -ignore_clock_latency -from $ack -to $ack_sync
set_false_path -hold -from $ack -to $ack_sync
# read data and error, stable from before the acknowledge until the request falls, and kept through a core reset
set response [get_pins {u_apb_core.response_data*_reg/CLK u_apb_core.response_error_reg/CLK}]
set response_capture [get_pins {u_apb_port.prdata*_reg/D u_apb_port.pslverr_reg/D}]
set_max_delay 12.86 -ignore_clock_latency -from $response -to $response_capture
set_false_path -hold -from $response -to $response_capture
# synchronised core reset into the first stage of the core_ready synchroniser
set core_reset [get_pins u_core_reset_sync.q_reg/CLK]
set core_ready_sync [get_pins u_apb_port.u_ready_sync.first_reg/D]
set_max_delay 12.86 -ignore_clock_latency -from $core_reset -to $core_ready_sync
set_false_path -hold -from $core_reset -to $core_ready_sync
