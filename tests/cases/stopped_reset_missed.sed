s/ \&\& port_reset_seen\[2\])/)/
