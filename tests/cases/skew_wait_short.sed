s/ \&\& port_reset_seen\[2\])/ \&\& port_reset_seen[0])/
