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

# budgets derived from the top in the specification, Floorplan
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.5, 8.0]
output_ns = [0.5, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
