# flat timing case: the earliest data at the partition's ingress_data[0] moved 0.5 ns ahead of the partition's
# mean register clock, below its minimum input delay, which the check must fail on that input
s|^input ingress_data\[0\] .*|input ingress_data[0] -0.5000 u_slice0/case_load/A|
