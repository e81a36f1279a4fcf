# the top's scan paths to and from the partition take at most this much of the 50 ns cycle
set port_max 20.0
set port_min 0.0

# clk
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# shift mode
# scan_en holds every scan flop on its scan input, which is what this mode times
set_case_analysis 1 [get_ports scan_en]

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

set_input_delay {*}$outside -max $port_max [all_inputs -no_clocks]
set_input_delay {*}$outside -min $port_min [all_inputs -no_clocks]
set_output_delay {*}$outside -max $port_max [all_outputs]
set_output_delay {*}$outside -min $port_min [all_outputs]
