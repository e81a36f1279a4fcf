include = "signoff/xc_core.limits.toml"
design = "designs/xc_core.json"
patience = 4

# the placed partition's views serve the early run on the placed top
[vars]
slice_views = "build/xc_slice/final"

[files]
synth = "build/xc_core/1_synth.v"
odb = "build/xc_core/final.odb"
gds = "build/xc_core/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xc_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xc_core_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "xc_slice"
lef = "$slice_views/xc_slice.lef"
gds = "build/xc_slice/final.gds"
lib = { slow = "$slice_views/xc_slice_slow.lib", fast = "$slice_views/xc_slice_fast.lib", typical = "$slice_views/xc_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
