# Pikake-XC switch core

Pikake-XC is the space stage of a time-space-time cross-connect for STM-16
line cards: a 32x32 Waksman network (nine stages, 129 2x2 elements) that
switches 32 ingress ports of 36 bits (four bytes with odd parity) to 32 egress
ports, one AU-3 timeslot every cycle of a 77.76 MHz clock, in a 48-slot
rotation. A hardware looping engine turns the connection map into network
settings, and a hitless page swap at frame start puts a new map into service.
The block is built in sky130hd as four hardened byte-slice partitions
(`xc_slice`) and a top level (`xc_core`) with six SRAMs.

![Placed top level: partitions in blue, SRAMs in red, standard cells in green (drawn by make picture)](runs/xc_core_place.png)

The design is **not signed off**. Both levels are routed to GDS. The
partition's whole `signoff run` is OPEN with three items (one antenna net,
one npc.2 marker, slew and capacitance on extracted wires); the top's state
is given below. Each open item stands in `signoff/pending` with its figure.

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
| Partition utilization | 48% | 47.9% at the floorplan, 54% of the core after routing (201,402 um2) | runs/007-partition-routing.rst |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | runs/003-top-placement.rst |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | runs/003-top-placement.rst |
| Partition setup, ss 1.60 V 100 C | slack >= 0 | +1.853 ns (sign-off, both modes) | runs/007-partition-routing.rst |
| Partition hold, ff | slack >= 0 | +0.074 ns (sign-off, both modes) | runs/007-partition-routing.rst |
| Partition power | | 23.8 mW at the workload, typical corner (sign-off) | runs/007-partition-routing.rst |
| Mutants caught | 85% of 30, 70% of 20 control | top 27/30 and 18/20, partition 29/30 and 20/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 97.9% branches | `signoff run --only coverage` |
| Tap spread | 150 ps | 78 ps slow, 43 ps fast in the flow's estimate after the tree | runs/008-top-tree-routing.rst |
| Hold buffers | under 8% of cell area | partition 1.21%, top 1.65% after the tree | runs/007, runs/008 |
| Idle power ratio | at most 15% | 4.05% by commit and by reset on the placed databases without wire load | `make idle-power` (placed) |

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
Verilator, Icarus Verilog, Python 3, KLayout (its Python module streams the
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
simulation and the partition scan shift simulation. `.ci/run` installs what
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
| RTL, both levels | complete; bench passes all nine runs |
| Constraints | `func` and `shift` at both levels; early sign-off passes at both levels |
| Partition flow | synthesis, floorplan, scan replacement and stitching, power grid, placement, views |
| Top flow | synthesis, floorplan, power grid, scan replacement and stitching (chains 16 to 19), placement |
| Clock trees, routing, GDS | partition tree built; partition global routing clear after the stage bands, detailed routing converging (144 markers after ten passes, runs/006) but not finished; top tree not written |
| Whole sign-off run | not run |
| Own scripts | floorplan and scan check, four-state reset simulation and partition scan shift pass; tap spread, flat timing and idle power not written |

Open items stand in `signoff/pending`. The sign-off command accepts one list
of open items, so the testbench's known gaps and the mutants that no port can
show stand there too.
