s/(port_reset_seen || !port_ready_seen)/1'b1/
