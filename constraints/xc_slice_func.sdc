# the top's ingress pins arrive 6.4 ns after the clock and cross up to 1.6 ns of top wiring
set input_max 8.0
# the top needs 1.6 ns of wiring ahead of its own 6.4 ns egress budget
set output_max 8.0

# minimum budgets by source
# the top's ports have a minimum delay of 0.0 ns from the top's mean clock arrival, and the partition's registers
# trail that mean (run 23b: by 0.04 to 0.08 ns at the fast corner and 0.08 to 0.18 ns at the slow one), so inputs
# fed straight from ports through the top's band wires (ingress_data, scan_in) may come ahead of the
# partition's mean: the earliest reached the first cell behind a pin 0.077 ns ahead at the fast corner and
# 0.156 ns ahead at the slow one (run 23b, u_slice1 scan_in[0]). The budget leaves 0.044 ns against that at the
# slow corner, where the rebuilt partition's registers sit 0.018 ns later at the clock tree stage, and 0.123 ns at
# the fast one, where hold is repaired. A deeper budget costs a second delay cell on ingress inputs at the fast
# corner, which crowds the south band: -0.22 ns gave 14 such inputs and global-route overflow 13 there, -0.25 ns
# gave 62 and overflow 90 (trials on this flow's placement). Flat timing checks every input's earliest data
# against the budget at both corners.
set port_input_min -0.20
# the other inputs come from top registers, whose clock to output more than covers that lag: the earliest,
# counter_clear, came 0.153 ns after the partition's mean at the fast corner and 0.569 ns at the slow one (run 23b)
set register_input_min 0.0
# scan_en comes from its port through the top's own buffers: 0.423 ns after the partition's mean at the first cell
# behind the pin at the fast corner, and 1.108 ns at the slow one (run 23b, shift mode)
set enable_min 0.0
# no credit is taken for top wiring behind the outputs, to ports or to registers
set output_min 0.0

# clk
create_clock -name clk -period 12.86 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan enable held off; the shift mode times the scan paths
set_case_analysis 0 [get_ports scan_en]

# derates and limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 1.5 [current_design]

# port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set port_inputs [get_ports {ingress_data[*] scan_in[*]}]
set register_inputs [get_ports {settings_data[*] settings_valid counter_select[*] counter_clear rst_n}]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $port_input_min $port_inputs
set_input_delay {*}$outside -min $register_input_min $register_inputs
set_input_delay {*}$outside -min $enable_min [get_ports scan_en]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
