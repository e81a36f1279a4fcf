include = "signoff/xc_slice.limits.toml"
design = "designs/xc_slice.json"

[files]
synth = "build/xc_slice/1_synth.v"
odb = "build/xc_slice/final.odb"
gds = "build/xc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xc_slice_shift.sdc"]

# budgets from the top in the specification, Timing budgets; the minimum budgets by source are the
# partition SDCs', whose comments give the figures behind them
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# inputs fed straight from the top's ports
[[timing.port]]
name = "ingress_data*"
modes = ["func"]
input_ns = [-0.20, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [-0.20, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ingress_data*"
modes = ["shift"]
input_ns = [-0.20, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.20, 20.0]

# scan_en has the top's share of 8 ns behind its port budget
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 28.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
