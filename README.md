# Pikake-XC switch core

Pikake-XC is the space stage of a time-space-time cross-connect for STM-16
line cards: a 32x32 Waksman network (nine stages, 129 2x2 elements) that
switches 32 ingress ports of 36 bits (four bytes with odd parity) to 32 egress
ports, one AU-3 timeslot every cycle of a 77.76 MHz clock, in a 48-slot
rotation. A hardware looping engine turns the connection map into network
settings, and a hitless page swap at frame start puts a new map into service.
The block is built in sky130hd as four hardened byte-slice partitions
(`xc_slice`) and a top level (`xc_core`) with six SRAMs.

![Routed top level, run 21: met1 blue, met2 red, met3 green, met4 yellow, met5 purple, over the partitions and SRAMs (drawn from the GDS by make pictures)](runs/xc_core_final.png)

The partition `xc_slice` is **signed off**: its whole `signoff run` gives
SIGNOFF PASS with 29 checks, and so does its run with the release bars
(run 20, on run 17's layout, whose inputs it shares). The top `xc_core` is
**not signed off**. Its whole run in run 21 is SIGNOFF OPEN with 27 checks
passed, drc, LVS, equivalence, gate-level simulation, setup (+0.411 ns) and
hold (+0.107 ns) among them, and leaves three checks open: antenna (the four
partition clock tap nets at their pins), clock slew at the typical corner (34
pins on the engine tree's leaves) and slew at the slow corner (4 pins). Flat
timing across both levels meets setup, hold, tap spread over the eleven taps
(103 ps) and insertion delay at both corners, and misses flat skew at the slow
corner (0.958 ns, at the late end of the engine tree). Each open item stands
in `signoff/pending` with its figure; the record is
`runs/013-htree-geometry-rebuild.rst`. Release 1.0 has not been made, since
the top's release bars allow no open item.

## Targets and measured results

Figures are those of run 21 (commit b58096c, the top rebuilt from its clock
tree on run 20's placement) or run 20 (commit fff3a17) as each row names;
records are in `runs/`. Timing after routing is on extracted parasitics. The
SRAMs have a typical-only timing model, so every timing figure on an SRAM
path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 words per cycle | 32 | `signoff run`, bench, workload |
| Port-to-port latency | 13 cycles, equal for all | 13 | same |
| Engine time per slot | at most 200 cycles | 192 by schedule, 192.83 bracketed from the ports | same, engine |
| Partition cells | 21,000 (twice the first synthesis) | 10,615 at synthesis, 10,306 logic, 12,973 placed | run 20 (run 17's layout) |
| Top own cells | 15,000 (twice the first synthesis) | 7,377 at synthesis | run 20 |
| Partition utilization | 48% | 47.9% at the floorplan, 54.9% of the core after routing (203,808 um2 of 371,466 um2) | run 17 |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | run 20 floorplan check |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | run 20 |
| Partition outline | at most 392,840 um2 | 228.16 x 1,721.76 um, 392,837 um2 | run 20 |
| Die outline | at most 4,542,000 um2 | 2,430.64 x 1,868.64 um, 4,541,991 um2 | run 20 |
| Partition setup, ss 1.60 V 100 C | slack >= 0 | +1.872 ns (sign-off, both modes) | run 20 |
| Partition hold, ff | slack >= 0 | +0.074 ns (sign-off, both modes) | run 20 |
| Top setup, ss, top alone | slack >= 0 | +0.411 ns (sign-off, both modes) | run 21 |
| Top hold, ff, top alone | slack >= 0 | +0.107 ns (sign-off, both modes) | run 21 |
| Setup, ss, flat across both levels | slack >= 0 | +0.507 ns in func mode | run 21 |
| Hold, ff, flat across both levels | slack >= 0 | +0.029 ns, every top-to-partition path closed | run 21 |
| Tap spread | 150 ps over the eleven taps (four partition clock pins, seven `clk_tap_*`) | 103 ps slow, 49 ps fast (run 20: 151 ps slow) | run 21 |
| Insertion delay | at most 6.0 ns | 5.565 ns slow, 2.031 ns fast | run 21 |
| Flat skew | at most 0.8 ns | **0.958 ns slow** (late end of the engine tree), 0.330 ns fast | run 21 |
| Hold buffers | under 8% of cell area | partition 1.20%, top 0.45% (final databases) | run 21 |
| Idle power ratio | at most 15% | 5.62% by commit, 5.62% by reset (typical cells and typical extracted wires of the views; run 20: 5.63%, 5.64%) | run 21 |
| Partition power | | 24.2 mW at the workload, typical corner (sign-off) | run 20 |
| Top power | | 171.6 mW at the workload (sign-off), with the partitions and six SRAMs at 8 mW each; an estimate | run 21 |
| IR drop | top 2%, partition 1% (3% per rail shared) | top 0.49% (8.8 mV), partition 0.006% (sign-off, static) | run 21, run 20 |
| Slew and capacitance | Liberty and SDC limits | partition 0 pins; top **4 pins at slow** (run 20 without the repair stage: 215), 0 at typical and fast | run 21 |
| Clock slew | 150 ps at typical | partition 0; top **34 of 1,344 pins** (worst 302 ps) | run 21 |
| Antenna | kit rules | partition 0; top **4 nets**, the partition clock taps at their pins (run 20: 15) | run 21 |
| Mutants caught | 85% of 30, 70% of 20 control | top 28/30 and 19/20, partition 29/30 and 20/20 | run 20 |
| Coverage | 90% lines and branches | 99.1% lines, 97.9% branches | run 20 |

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
threads (commit 929d522), before the testbench cases (2.5 min on their own)
joined it.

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

Run 20 was built in a clean clone on 8 threads. The partition's rebuild
reproduced run 17's databases bit for bit up to its clock tree, and its later
stages were taken from run 17's build folder once its inputs matched run 17's
again (see the run record). The top ran `make place-core` (211 s) and then
`make signoff` from placement on, 76 min to the end of the idle power step:
about 30 min to GDS, 12 min for the top's whole `signoff run`, and the
project's scripts after it. Run 21 is `make signoff THREADS=8` at commit
b58096c in a copy of run 20's build folder: it rebuilt the top from its tree
step, with the repair stage after routing (about 25 min on its own), and ran
every step of the target in 78 min 18 s. Every step passed but the top's whole
`signoff run` (open items and the record, which a run of its own then wrote)
and flat timing (flat skew at the slow corner).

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
| Specification, interface, review table, integration notes | written; the closure review of run 17 is rows C1 to C9 of the review table |
| RTL, both levels | frozen at commit bf49012 (the last change to `rtl/`, declared in the commit "RTL freeze"); the bench's ten runs pass at RTL and on both levels' final netlists (run 20) |
| Constraints | `func` and `shift` at both levels; the top's shift mode times `scan_en` |
| Partition flow | to GDS and timing views; whole sign-off SIGNOFF PASS, 29 checks (run 20, on run 17's layout) |
| Top flow | H-tree by geometry with eleven named taps, routing with no router marker, repair stage after routing, GDS; whole sign-off SIGNOFF OPEN with 27 checks passed, antenna (4 nets), clocks (34 pins) and electrical (4 pins) open (run 21) |
| Own scripts | floorplan and scan check, four-state reset simulation, multicycle proof, scan shift through every chain of both levels, hold buffer share and idle power ratio pass; flat timing passes at the fast corner and misses flat skew alone at the slow corner (run 21) |
| Release 1.0 | not made: with the release bars the partition passes and the top fails on its open items (run 20) |

Open items stand in `signoff/pending`. The sign-off command accepts one list
of open items, so the testbench's known gaps and the mutants that no port can
show stand there too.
