# Pikake-XC switch core

Pikake-XC is the space stage of a time-space-time cross-connect for STM-16
line cards: a 32x32 Waksman network (nine stages, 129 2x2 elements) that
switches 32 ingress ports of 36 bits (four bytes with odd parity) to 32 egress
ports, one AU-3 timeslot every cycle of a 77.76 MHz clock, in a 48-slot
rotation. A hardware looping engine turns the connection map into network
settings, and a hitless page swap at frame start puts a new map into service.
The block is built in sky130hd as four hardened byte-slice partitions
(`xc_slice`) and a top level (`xc_core`) with six SRAMs.

![Routed top level, run 15: met1 blue, met2 red, met3 green, met4 yellow, met5 purple, over the partitions and SRAMs (drawn from the GDS by make pictures)](runs/xc_core_final.png)

The design is **not signed off**. Both levels are routed to GDS. The
partition's whole `signoff run` (run 11) is open on one item, slew and
capacitance at 31 pins on extracted wires. The top's whole run (run 15) is
SIGNOFF OPEN with 25 checks passed, and leaves antenna (14 nets), slack (one test output in func mode), clocks,
electrical and levels open, listed in
`runs/009-clock-and-closure.rst`. Flat timing across both levels meets the
tap spread, insertion delay and skew targets at both corners. Each open item
stands in `signoff/pending` with its figure.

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
| Partition utilization | 48% | 47.9% at the floorplan, 54% of the core after routing (202,303 um2) | runs/009-clock-and-closure.rst, run 11 |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | runs/003-top-placement.rst |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | runs/003-top-placement.rst |
| Partition setup, ss 1.60 V 100 C | slack >= 0 | +1.851 ns (sign-off, both modes) | runs/009-clock-and-closure.rst, run 11 |
| Partition hold, ff | slack >= 0 | +0.080 ns (sign-off, both modes) | same |
| Partition power | | 24.1 mW at the workload, typical corner (sign-off) | same |
| Mutants caught | 85% of 30, 70% of 20 control | top 27/30 and 18/20, partition 29/30 and 20/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 97.9% branches | `signoff run --only coverage` |
| Top setup, ss, flat across both levels | slack >= 0 | -0.028 ns (func, on the test output scan_out[11]), +0.673 ns (shift); sign-off of the top alone -0.113 ns on the same output | runs/009-clock-and-closure.rst, run 15 |
| Top hold, ff, flat across both levels | slack >= 0 | +0.095 ns | same |
| Tap spread | 150 ps | 132 ps slow, 56 ps fast (flat, extracted) | same |
| Insertion delay | 6.0 ns | 5.067 ns slow, 1.989 ns fast (flat, extracted) | same |
| Flat skew | 0.8 ns | 0.683 ns slow, 0.311 ns fast (flat, extracted) | same |
| Hold buffers | under 8% of cell area | partition 1.21%, top 1.93% (final databases) | same |
| Idle power ratio | at most 15% | 5.69% by commit, 5.70% by reset (extracted wires, typical corner) | runs/009-clock-and-closure.rst, run 15 |
| Top power | | 171.3 mW at the workload (sign-off), SRAMs at 8 mW each, an estimate | runs/009-clock-and-closure.rst, run 15 |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | specification: network, pipeline, settings word, engine, clocks, floorplan |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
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
levels, synthesis of both levels, the partition flow through placement and
the top flow through placement with their floorplan and scan checks and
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
flat timing with the clock measurements, and the idle power ratio. Each step
runs even when an earlier one fails, and the target fails if any did.

## Status

| Area | State |
|---|---|
| Specification, interface, review table | written |
| RTL, both levels | complete; bench passes all nine runs at RTL and on both levels' final netlists |
| Constraints | `func` and `shift` at both levels |
| Partition flow | to GDS and timing views with repair on the global routes; whole sign-off OPEN with 26 checks passed, antenna, drc and LVS among them, and electrical open (31 pins, run 11) |
| Top flow | H-tree on met5, six top regions and two pclk trees, routing with no router markers, GDS; whole sign-off passes LVS, drc and the rest but leaves antenna (14 nets), slack (one test output), clocks, electrical and levels open (run 15) |
| Own scripts | floorplan and scan check, four-state reset simulation, multicycle proof, scan shift through every chain of both levels and idle power ratio (run 15) pass; flat timing meets every clock target and misses setup on one test output by 0.028 ns (run 15) |
| RTL freeze | not declared: the runs above call for flow changes only, and the outlines are not yet fixed in the limits |

Open items stand in `signoff/pending`. The sign-off command accepts one list
of open items, so the testbench's known gaps and the mutants that no port can
show stand there too.
