# Pikake-XC switch core

Pikake-XC is the space stage of a time-space-time cross-connect for STM-16
line cards: a 32x32 Waksman network (nine stages, 129 2x2 elements) that
switches 32 ingress ports of 36 bits (four bytes with odd parity) to 32 egress
ports, one AU-3 timeslot every cycle of a 77.76 MHz clock, in a 48-slot
rotation. A hardware looping engine turns the connection map into network
settings, and a hitless page swap at frame start puts a new map into service.
The block is built in sky130hd as four hardened byte-slice partitions
(`xc_slice`) and a top level (`xc_core`) with six SRAMs.

![Routed top level, run 17: met1 blue, met2 red, met3 green, met4 yellow, met5 purple, over the partitions and SRAMs (drawn from the GDS by make pictures)](runs/xc_core_final.png)

The partition `xc_slice` is **signed off**: its whole `signoff run` in the
rebuild from a clean checkout (run 17) gives SIGNOFF PASS with 28 checks
passed. The top `xc_core` is **not signed off**: its whole run (run 17) is
SIGNOFF OPEN with 27 checks passed, drc, LVS and levels among them, and
leaves antenna (12 nets), slack (one test output in func mode), clock slew
at the typical corner (105 pins) and electrical slew (152 pins) open. Flat
timing across both levels misses setup, tap spread, insertion delay and flat
skew at the slow corner, and its tap check fails at both corners because
run 17's tree gives no region tap a `clk_tap_` name. Each open item
stands in `signoff/pending` with its figure; the records are in
`runs/010-slew-leaves-clean-rebuild.rst` and
`runs/011-handoff-views.rst`.

## Targets and measured results

Figures name the run that made them (records in `runs/`). Timing after
routing is on extracted parasitics. The SRAMs have a typical-only timing
model, so every timing figure on an SRAM path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 words per cycle | 32 | `signoff run`, bench, workload |
| Port-to-port latency | 13 cycles, equal for all | 13 | same |
| Engine time per slot | at most 200 cycles | 192 by schedule, 192.83 bracketed from the ports | same, engine |
| Partition cells | 12,500 planned, RANKS 5 to 9 | 10,615 at RANKS = 9 | runs/001-first-synthesis.rst |
| Top own cells | 12,000 planned | 7,357 | runs/001-first-synthesis.rst |
| Partition utilization | 48% | 47.9% at the floorplan, 54.9% of the core after routing (203,808 um2 of 371,466 um2) | runs/010-slew-leaves-clean-rebuild.rst, run 17 |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | runs/003-top-placement.rst |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | runs/003-top-placement.rst |
| Partition setup, ss 1.60 V 100 C | slack >= 0 | +1.872 ns (sign-off, both modes) | runs/010-slew-leaves-clean-rebuild.rst, run 17 |
| Partition hold, ff | slack >= 0 | +0.074 ns (sign-off, both modes) | same |
| Partition power | | 24.2 mW at the workload, typical corner (sign-off) | same |
| Partition slew, capacitance | Liberty and SDC limits | 0 pins over at every corner (sign-off) | same |
| Partition outline | | 228.16 x 1,721.76 um, die_area_um2 = 392,837 | same |
| Mutants caught | 85% of 30, 70% of 20 control | top 28/30 and 19/20, partition 29/30 and 20/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 97.9% branches | `signoff run --only coverage` |
| Top setup, ss, flat across both levels | slack >= 0 | -0.429 ns (func), +0.312 ns (shift); sign-off of the top alone -0.295 ns on the test output scan_out[11] | runs/010-slew-leaves-clean-rebuild.rst, run 17 |
| Top hold, ff, flat across both levels | slack >= 0 | +0.033 ns | same |
| Tap spread | 150 ps over the ten taps (four partition clock pins, six top region taps `clk_tap_*`) | fails: run 17 names no region tap; the four partition taps spread 236 ps slow, 87 ps fast (flat, on the views) | runs/011-handoff-views.rst, run 17 |
| Insertion delay | 6.0 ns | 6.065 ns slow, 2.145 ns fast (flat, on the views) | same |
| Flat skew | 0.8 ns | 1.786 ns slow, 0.591 ns fast (flat, on the views) | same |
| Hold buffers | under 8% of cell area | partition 1.20%, top 1.39% (final databases) | runs/010-slew-leaves-clean-rebuild.rst, run 17 |
| Idle power ratio | at most 15% | 6.54% by commit, 6.55% by reset (typical cells and typical extracted wires of the views) | runs/011-handoff-views.rst, run 17 |
| Top power | | 173.5 mW at the workload (sign-off), 158.5 mW of it the SRAMs at 8 mW each, an estimate | runs/010-slew-leaves-clean-rebuild.rst, run 17 |
| IR drop | top 2%, partition 1% | top 0.50%, partition 0.006% (sign-off, static) | same |
| Die outline | | 2,430.64 x 1,868.64 um, die_area_um2 = 4,541,991 | same |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | specification: network, pipeline, settings word, engine, clocks, floorplan |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/integration.rst` | integration notes for the chip: outline, pins, supplies, clocks, resets, scan, port budgets, views and open items (run 20) |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and behavioural SRAM models |
| `model/` | reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table, run records and report excerpts |

## Tools

The flow needs Yosys (with its built-in `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, SymbiYosys (`sby`, for the multicycle proof), Python 3, KLayout (its Python module streams the
GDS), the sky130A PDK with the
sky130_sram_macros (`PDK_ROOT`), the sky130hd platform files of
OpenROAD-flow-scripts (`FLOW_HOME`), and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs the model's self-check and regenerates the test cases, the sign-off
checks of lock, design description, testbench, mutants and coverage at both
levels, the testbench on copies of the RTL that cases in `tests/cases/`
damage (each must fail for its reason), synthesis of both levels, the
partition flow through placement and the top flow through placement with their floorplan and scan checks and
damaged cases, the early sign-off of both levels, the four-state reset
simulation, the formal proof behind the counter read's multicycle path (with a
case that must fail) and the partition scan shift simulation. `.ci/run` installs what
it needs and calls it. From a clean clone it passed in 17 min 37 s on 4
threads (commit 929d522).

## Building

    make place-slice slice-views place-core
    make route-core final-core

build both levels through placement, then the partition's clock tree,
routing, GDS and timing views (one corner a session), and the top's H-tree,
routing and GDS on those views, under `build/` (a link to a cache folder is
fine). Every stage writes its own database. A stage is redone when the
content of a committed input changes (stamps under `build/stamps`), not its
date.

    make signoff

rebuilds every level to GDS, runs the whole `signoff run` on the partition
and then on the top, and the project's own scripts on the final databases:
four-state reset simulation, scan shift through every chain of both levels,
the hand-off views, flat timing with the clock measurements on those views,
and the idle power ratio. Each step runs even when an earlier one fails, and
the target fails if any did.

From a clean clone with an empty build folder, `make signoff THREADS=8` took
199 min 26 s in two invocations (run 17, with other runs on the machine):
the partition through its clock tree took 2.5 min, its route step 98 min,
the top to GDS about 50 min, and each whole `signoff run` 13 to 15 min. Every step passed but flat timing (7 failures at the
slow corner); see `runs/010-slew-leaves-clean-rebuild.rst` for how the clone
took three later commits of the top's scripts before reaching them.

## Hand-off views

    make views

writes the views of each level from its final database into
`build/views/xc_slice/` and `build/views/xc_core/`, without rerunning any
layout stage (1 min 15 s on 3 threads for run 17's databases). The flat
timing and the idle power ratio read their netlists and parasitics from
there, so what is handed over is what is timed. Nothing in `build/views` is
committed.

`LEVEL` stands for `xc_slice` or `xc_core`, `CORNER` for `slow`, `typical`
or `fast`, and `MODE` for `func` or `shift`.

| File | Contents | Partition | Top |
|---|---|---|---|
| `LEVEL.gds` | layout | copy of `final.gds` | copy of `final.gds` |
| `LEVEL.lef` | abstract with signal pins, power pins and obstructions | the abstract that the final step writes (VPWR and VGND on met4, met1 to met4 obstructed) | `write_abstract_lef` on `final.odb`, `flow/xc_core_abstract.tcl` (VDD and VSS on met5, met1 to met5 obstructed) |
| `LEVEL.v` | gate-level netlist without fill, tap and decap cells | copy of `final.v` | copy of `final.v`, with the four partitions and six SRAMs as instances |
| `LEVEL_CORNER.lib` | timing model, each corner written in an OpenROAD session of its own from that corner's extraction | the routed timing views, `flow/xc_slice_final_views.tcl` | `write_timing_model` with the partition's model of the same corner, `flow/xc_core_final_views.tcl` (slow and fast are estimates) |
| `LEVEL_CORNER.spef` | parasitics extracted with the kit's rules for the corner (`extract_corner`, `flow/extraction.tcl`) | the routed timing views | `flow/xc_core_extract.tcl` |
| `LEVEL_MODE.sdc` | constraints of the mode | copy of `constraints/` | copy of `constraints/` |
| `cells.txt` | cell count, cell area and hold buffers, for the flat timing | `flow/views_cells.tcl` | `flow/views_cells.tcl` |

The SDCs are the mode SDCs themselves. The partition's SDCs set a driving
cell on its ports, which holds for the partition timed alone. Both levels'
timing models are written with the func SDC less its driving cells and case
analysis (`xc_slice_views.sdc` and `xc_core_views.sdc` in the build folder),
so they keep the scan arcs. Every SDC sources `/opt/signoff/sdc.tcl` for its
port budgets, and that file must be present where the SDC is read. The
SRAMs have a typical Liberty only, so the top's slow and fast models are
estimates.

A flat read of the top takes the top's netlist and SPEF and the partition's
netlist, with the partition's SPEF read once for each instance:

    read_spef build/views/xc_core/xc_core_slow.spef
    read_spef -path u_slice0 build/views/xc_slice/xc_slice_slow.spef

and likewise for `u_slice1` to `u_slice3`.

On a build folder whose committed layout inputs have changed since its last
route, `make -o build/xc_slice/7_route.odb -o build/xc_core/7_route.odb
views` keeps the route stages. Marking `final.odb` old does not work, because
it shares one rule with `final.v` and `final.def`, so make would redo the
final step of that level.

## Status

| Area | State |
|---|---|
| Specification, interface, review table, integration notes | written |
| RTL, both levels | frozen at commit bf49012 (the last change to `rtl/`, declared in the commit "RTL freeze"); bench passes all ten runs at RTL (`signoff run --only bench`); on both levels' final netlists (run 17) it passed its nine runs as they were before the partition clock checks and the `edges` run were added, and the bench as it is now has not been run on netlists |
| Constraints | `func` and `shift` at both levels |
| Partition flow | to GDS and timing views (one corner a session, extracted with the kit's rules for that corner); whole sign-off SIGNOFF PASS, 28 checks (run 17) |
| Top flow | H-tree on met5, six top regions with at most six sinks a leaf and two pclk trees, routing with no router markers, GDS; whole sign-off SIGNOFF OPEN with 27 checks passed, drc, LVS and levels among them; antenna (12 nets), slack (one test output), clocks (105 pins) and electrical (152 pins) open (run 17) |
| Own scripts | floorplan and scan check, four-state reset simulation, multicycle proof, scan shift through every chain of both levels, hold buffer share and idle power ratio pass (run 17); flat timing on the hand-off views misses setup, tap spread, insertion delay and skew at the slow corner, and finds no region tap at either corner (run 17) |
| Outlines | partition 228.16 x 1,721.76 um (die_area_um2 392,837), die 2,430.64 x 1,868.64 um (die_area_um2 4,541,991), from the utilizations of doc/plan.rst; not yet in the limits |

Open items stand in `signoff/pending`. The sign-off command accepts one list
of open items, so the testbench's known gaps and the mutants that no port can
show stand there too.
