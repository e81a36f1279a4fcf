s/\.first   (ready_caught),/.first   (core_ready),/
s/\.q       (core_ready)/.q       ()/
s/request <= ready_caught;/request <= 1'b1;/
