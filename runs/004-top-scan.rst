Top-level scan chains
=====================

The top's own flops are now scan flops with the same connections, swapped by
script after the power grid (``flow/xc_core_scan.tcl``), and stitched by
location after global placement. ``scan_replace`` was not used because it
ignored the dont-use list and chose the larger twins with an unused inverted
output. Flops with an asynchronous reset or set keep it (``sdfrtp``,
``sdfstp``).

===== ======= ======================================= ========================================
Chain Flops   Clock                                   Ends
===== ======= ======================================= ========================================
16    416     clk (254 ungated, 162 engine branch)    u_apb_core.map_write_data[4] to u_engine.word[52]
17    416     clk (6 ungated, 410 engine branch)      u_control.alarm[7] to u_engine.mismatch_seen[1]
18    416     clk (91 ungated, 325 engine branch)     u_engine.free[21] to u_apb_core.counter_clear[1]
19    86      pclk                                    u_apb_port.strobe[0] to u_apb_port.write_data[28]
===== ======= ======================================= ========================================

The ten synchroniser flops (the request, acknowledge, core-ready, APB reset
and core reset synchronisers) stay plain and on no chain, so no chain starts,
ends or passes through a synchroniser. Every flop on a ``clk`` chain takes
the rising edge and the root gates pass the clock in shift, so no lockup
latch is needed. 1,334 of the top's 1,344 flops are on chains.

============ ================= =================
Report       Before (run 5)    After (run 6)
============ ================= =================
func slow    +0.152 / +0.070   +0.142 / +0.121
func fast    +3.707 / -0.005   +3.707 / +0.010
shift slow   +1.290 / +0.070   +1.256 / +0.121
shift fast   +6.272 / -0.005   +6.272 / +0.010
============ ================= =================

Figures are setup / hold WNS in ns with ideal clocks. The early sign-off on
the placed top gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passing (13,332 timed endpoints against 10,656 before).
The chains were traced from pin to pin but not shifted in simulation, since
Icarus stops on the combined top and partition netlists. Five settings
fan-out nets are at up to 0.53 ns slew against the 0.5 ns limit at the slow
corner.
