include = "signoff/xc_core.limits.toml"
design = "designs/xc_core.json"
patience = 4

# the placed partition's timing views serve the early run on the placed top; the top is placed and routed
# on the placed partition's abstract, whose outline and pins are those of the routed one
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
lef = "build/xc_slice/xc_slice.lef"
gds = "build/xc_slice/final.gds"
lib = { slow = "$slice_views/xc_slice_slow.lib", fast = "$slice_views/xc_slice_fast.lib", typical = "$slice_views/xc_slice_typical.lib" }

# feed points on the core ring, every 150 um along all four edges (specification, Floorplan)
[power]
sources.VDD = [
    ["met5", 100.0, 7.54], ["met5", 100.0, 1861.10], ["met5", 250.0, 7.54], ["met5", 250.0, 1861.10],
    ["met5", 400.0, 7.54], ["met5", 400.0, 1861.10], ["met5", 550.0, 7.54], ["met5", 550.0, 1861.10],
    ["met5", 700.0, 7.54], ["met5", 700.0, 1861.10], ["met5", 850.0, 7.54], ["met5", 850.0, 1861.10],
    ["met5", 1000.0, 7.54], ["met5", 1000.0, 1861.10], ["met5", 1150.0, 7.54], ["met5", 1150.0, 1861.10],
    ["met5", 1300.0, 7.54], ["met5", 1300.0, 1861.10], ["met5", 1450.0, 7.54], ["met5", 1450.0, 1861.10],
    ["met5", 1600.0, 7.54], ["met5", 1600.0, 1861.10], ["met5", 1750.0, 7.54], ["met5", 1750.0, 1861.10],
    ["met5", 1900.0, 7.54], ["met5", 1900.0, 1861.10], ["met5", 2050.0, 7.54], ["met5", 2050.0, 1861.10],
    ["met5", 2200.0, 7.54], ["met5", 2200.0, 1861.10], ["met5", 2350.0, 7.54], ["met5", 2350.0, 1861.10],
    ["met4", 8.74, 100.0], ["met4", 2421.90, 100.0], ["met4", 8.74, 250.0], ["met4", 2421.90, 250.0],
    ["met4", 8.74, 400.0], ["met4", 2421.90, 400.0], ["met4", 8.74, 550.0], ["met4", 2421.90, 550.0],
    ["met4", 8.74, 700.0], ["met4", 2421.90, 700.0], ["met4", 8.74, 850.0], ["met4", 2421.90, 850.0],
    ["met4", 8.74, 1000.0], ["met4", 2421.90, 1000.0], ["met4", 8.74, 1150.0], ["met4", 2421.90, 1150.0],
    ["met4", 8.74, 1300.0], ["met4", 2421.90, 1300.0], ["met4", 8.74, 1450.0], ["met4", 2421.90, 1450.0],
    ["met4", 8.74, 1600.0], ["met4", 2421.90, 1600.0], ["met4", 8.74, 1750.0], ["met4", 2421.90, 1750.0],
]
sources.VSS = [
    ["met5", 100.0, 14.54], ["met5", 100.0, 1854.10], ["met5", 250.0, 14.54], ["met5", 250.0, 1854.10],
    ["met5", 400.0, 14.54], ["met5", 400.0, 1854.10], ["met5", 550.0, 14.54], ["met5", 550.0, 1854.10],
    ["met5", 700.0, 14.54], ["met5", 700.0, 1854.10], ["met5", 850.0, 14.54], ["met5", 850.0, 1854.10],
    ["met5", 1000.0, 14.54], ["met5", 1000.0, 1854.10], ["met5", 1150.0, 14.54], ["met5", 1150.0, 1854.10],
    ["met5", 1300.0, 14.54], ["met5", 1300.0, 1854.10], ["met5", 1450.0, 14.54], ["met5", 1450.0, 1854.10],
    ["met5", 1600.0, 14.54], ["met5", 1600.0, 1854.10], ["met5", 1750.0, 14.54], ["met5", 1750.0, 1854.10],
    ["met5", 1900.0, 14.54], ["met5", 1900.0, 1854.10], ["met5", 2050.0, 14.54], ["met5", 2050.0, 1854.10],
    ["met5", 2200.0, 14.54], ["met5", 2200.0, 1854.10], ["met5", 2350.0, 14.54], ["met5", 2350.0, 1854.10],
    ["met4", 15.74, 100.0], ["met4", 2414.90, 100.0], ["met4", 15.74, 250.0], ["met4", 2414.90, 250.0],
    ["met4", 15.74, 400.0], ["met4", 2414.90, 400.0], ["met4", 15.74, 550.0], ["met4", 2414.90, 550.0],
    ["met4", 15.74, 700.0], ["met4", 2414.90, 700.0], ["met4", 15.74, 850.0], ["met4", 2414.90, 850.0],
    ["met4", 15.74, 1000.0], ["met4", 2414.90, 1000.0], ["met4", 15.74, 1150.0], ["met4", 2414.90, 1150.0],
    ["met4", 15.74, 1300.0], ["met4", 2414.90, 1300.0], ["met4", 15.74, 1450.0], ["met4", 2414.90, 1450.0],
    ["met4", 15.74, 1600.0], ["met4", 2414.90, 1600.0], ["met4", 15.74, 1750.0], ["met4", 2414.90, 1750.0],
]

# no driver meets the SRAM pins' 0.04 ns transition limit
[[timing.macro_pin]]
name = ["u_settings*.u_sram/*", "u_map.u_sram/*"]
reason = "the SRAM Liberty limits every input to 0.04 ns, which no cell of the library drives; the pins are held to the SDC's 0.5 ns"

# clock domain crossings of the APB bridge and the resets (interface, Resets and APB bridge)
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters its domains only through two-stage synchronisers: rst_n through the core reset synchroniser on clk and the clear of the first stage of the core_ready synchroniser on pclk, whose second stage has no clear; presetn through its own synchroniser on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the resets are held inactive by the tester and only the scan chains move"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.request_reg"]
reason = "request level from the APB side into the two-stage request synchroniser on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.u_ready_sync.q_reg"]
reason = "core_ready level from the APB side into the two-stage synchroniser on clk; after a core reset the core side waits for it low and then, three clk edges on or later, for the request low, so that the two synchronisers may resolve up to three edges apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.ack_reg"]
reason = "acknowledge level from the core side into the two-stage acknowledge synchroniser on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.q_reg"]
reason = "synchronised core reset into the two-stage core_ready synchroniser on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.address*", "u_apb_port.write_reg", "u_apb_port.write_data*", "u_apb_port.strobe*"]
reason = "holding registers, loaded before the request rises and stable until the acknowledge, so the core samples them only after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.response_data*", "u_apb_core.response_error_reg"]
reason = "read data and error, loaded before the acknowledge rises and stable until the request falls, a core reset included, so the APB side captures them only after the acknowledge synchroniser"

# inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are word-aligned, so the byte address bits are not decoded, and an access is taken in its setup phase while PREADY can rise only in the access phase, so PENABLE is not read (interface, APB access)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
