/^set_clock_uncertainty -setup [0-9.]* \[get_pins {u_\*\.u_sram\/clk0 u_\*\.u_sram\/clk1}\]$/d
