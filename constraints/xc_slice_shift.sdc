# the top's scan paths to and from the partition take at most this much of the 50 ns cycle
set port_max 20.0
# scan_en reaches the partitions through the top's own buffers behind the 20 ns port budget; the top's share
# is 8 ns, which those buffers use up to 7.3 ns of at the slow corner (run 22)
set enable_max 28.0
# ports feed ingress_data and scan_in, top registers the other inputs and the top's buffers scan_en, as in the
# functional mode, whose sdc gives the figures
set port_input_min -0.20
set register_input_min 0.0
set enable_min 0.0
set output_min 0.0

# clk
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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

set data_inputs [get_ports {ingress_data[*] scan_in[*]}]
set register_inputs [get_ports {settings_data[*] settings_valid counter_select[*] counter_clear rst_n}]
set_input_delay {*}$outside -max $port_max $data_inputs
set_input_delay {*}$outside -max $port_max $register_inputs
set_input_delay {*}$outside -max $enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $port_input_min $data_inputs
set_input_delay {*}$outside -min $enable_min [get_ports scan_en]
set_input_delay {*}$outside -min $register_input_min $register_inputs
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
