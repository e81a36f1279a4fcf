s/if (command_cancel) begin/if (command_cancel \&\& !(fill_busy \&\& engine_done)) begin/
