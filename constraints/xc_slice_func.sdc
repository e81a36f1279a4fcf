# the top's ingress pins arrive 6.4 ns after the clock and cross up to 1.6 ns of top wiring
set input_max 8.0
# the top needs 1.6 ns of wiring ahead of its own 6.4 ns egress budget
set output_max 8.0

# the top's ports have a minimum delay of 0.0 ns from the top's mean clock arrival, which the partition's own
# registers trail by up to 0.13 ns at the fast corner (run 22), so inputs fed straight from ports (ingress_data,
# scan_in, scan_en) may arrive 0.15 ns ahead of the partition's mean; at the slow corner they trail by 0.29 ns,
# which the slower cells of those paths cover, and the flat timing checks both corners
set port_input_min -0.15
# the other inputs come from top registers, whose clock to output covers that lag: the earliest of them,
# counter_clear, arrived 0.06 ns after the partition's mean at the fast corner in run 22
set register_input_min 0.0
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

set port_inputs [get_ports {ingress_data[*] scan_in[*] scan_en}]
set register_inputs [get_ports {settings_data[*] settings_valid counter_select[*] counter_clear rst_n}]
set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $port_input_min $port_inputs
set_input_delay {*}$outside -min $register_input_min $register_inputs
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
