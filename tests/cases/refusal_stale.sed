/assign commands_refused = ~command_cancel/{N;s/.*\n.*/  assign commands_refused = fill_busy | swap_armed;/}
