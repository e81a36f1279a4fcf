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

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place at both levels. Clock trees, routing, the
whole sign-off run and the project's own measurement scripts are open, and
each open item stands in `signoff/pending` with its figure.

## Targets and measured results

Figures are from commits f745b47 (testbench), a6ae14b and 2b5e353 (flow)
2f65770 (partition back end) and 6a2ad25 (stage bands); the run of each is
named. Layout figures are after placement, with ideal clocks and
estimated parasitics. The SRAMs have a typical-only timing model, so every
timing figure on an SRAM path is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 words per cycle | 32 | `signoff run --only bench`, workload |
| Port-to-port latency | 13 cycles, equal for all | 13 | same |
| Engine time per slot | at most 200 cycles | 192 by schedule, 192.83 bracketed from the ports | same, engine |
| Partition cells | 12,500 planned, RANKS 5 to 9 | 10,615 at RANKS = 9 | runs/001-first-synthesis.rst |
| Top own cells | 12,000 planned | 7,357 | runs/001-first-synthesis.rst |
| Partition utilization | 48% | 47.9% at the floorplan | runs/003-top-placement.rst |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | runs/003-top-placement.rst |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | runs/003-top-placement.rst |
| Partition channels | at most 25 um | 20.24 um | runs/003-top-placement.rst |
| Setup, ss 1.60 V 100 C, 12.86 ns | slack >= 0 | placed: +2.89 ns partition, +0.252 ns top; partition after its tree +1.975 ns | runs/006-slice-bands.rst |
| Hold, ff | slack >= 0 | placed: +0.17 ns partition, +0.010 ns top (ideal clocks); partition after its tree +0.098 ns | runs/006-slice-bands.rst |
| Mutants caught | 85% of 30, 70% of 20 control | top 27/30 and 18/20, partition 29/30 and 20/20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.1% lines, 97.9% branches | `signoff run --only coverage` |
| Tap spread, insertion, skew | 150 ps, 6.0 ns, 0.8 ns | partition tree only: insertion 1.89 to 2.27 ns, skew 0.39 ns (slow); no H-tree yet | runs/006-slice-bands.rst |
| Hold buffers | under 8% of cell area | partition 1.85%; top not built | runs/006-slice-bands.rst |
| Idle power ratio | at most 15% | not measured | |
| Static IR drop | 2% top, 1% partition | not measured | |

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
    make cts-slice route-slice final-slice

build both levels through placement, then the partition's clock tree,
routing and GDS, under `build/` (a link to a cache folder is fine). Every
stage writes its own database. A stage is redone when the content of a
committed input changes (stamps under `build/stamps`), not its date.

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
