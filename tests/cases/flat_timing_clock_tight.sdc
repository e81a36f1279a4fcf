# read after the top's func view of the slow corner
# clk redefined at 5 ns, so the settings and data paths cannot meet setup
create_clock -name clk -period 5.0 [get_ports clk]
