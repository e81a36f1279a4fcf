create_clock -name clk -period 12.86 [get_ports clk]

# port budgets
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 8.0 [all_inputs -no_clocks]
set_output_delay -clock clk -reference_pin [get_pins {align3_q[242]_reg/CLK}] -max 8.0 [all_outputs]
