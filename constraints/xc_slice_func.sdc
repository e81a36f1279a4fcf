# the top's ingress pins arrive 6.4 ns after the clock and cross up to 1.6 ns of top wiring
set input_max 8.0
# a top register right beside the partition reaches its pins no sooner than this
set input_min 0.5
# the top needs 1.6 ns of wiring ahead of its own 6.4 ns egress budget
set output_max 8.0
# the shortest top path from a partition pin to a top register
set output_min 0.5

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

set_input_delay {*}$outside -max $input_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $input_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min $output_min [all_outputs]
