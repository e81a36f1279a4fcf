# Pikake-XC switch core

Pikake-XC is the space stage of a time-space-time cross-connect for STM-16
line cards: a 32x32 Waksman network (nine stages, 129 2x2 elements) that
switches 32 ingress ports of 36 bits (four bytes with odd parity) to 32 egress
ports, one AU-3 timeslot every cycle of a 77.76 MHz clock, in a 48-slot
rotation. A hardware looping engine turns the connection map into network
settings, and a hitless page swap at frame start puts a new map into service.
The block is built in sky130hd as four hardened byte-slice partitions
(`xc_slice`) and a top level (`xc_core`) with six SRAMs.

![Routed top level, run 31 (release 1.4): met1 blue, met2 red, met3 green, met4 yellow, met5 purple, over the partitions and SRAMs (drawn from the GDS by make pictures)](runs/xc_core_final.png)

**Release 1.4 is run 31.** The top's antenna check gives each partition
input the partition's gate area less what the partition's own wire on that
net takes of the side-area ratio, and a diode stands beside the 14 inputs of
each partition whose own wire takes nine tenths or more. Both top SDCs give
the SRAM clock pins a setup and a hold uncertainty. The repair stage holds
the H-tree's wires while the router repairs the nets around them. Both levels
were rebuilt in an empty build folder, and the partition matched every
recorded figure of release 1.3. `signoff run --release` gives SIGNOFF PASS
for the partition and the top (29 and 31 checks), and the project's own
scripts pass. The record is `runs/020-held-tree-wires.rst`.

| Run 31 | Limit | Measured | Source |
|---|---|---|---|
| Partition setup, ss / hold, ff | slack >= 0 | +1.562 ns / +0.098 ns | sign-off |
| Top setup, ss, top alone | slack >= 0 | +0.623 ns (an SRAM read, an estimate); `rst_n` bound +0.655 ns, `rst_n` recovery +1.680 ns | sign-off |
| Top hold, ff, top alone | slack >= 0 | +0.174 ns | sign-off |
| Clock slew | 150 ps at typical | worst 103.3 ps (top), 103.9 ps (partition) | sign-off |
| Antenna, slew, capacitance, DRC | kit and SDC limits | 0 over, 0 markers | sign-off |
| IR drop, top power | 2% | 0.490%; 172.0 mW (an estimate) | sign-off |
| Setup, ss, flat across both levels | slack >= 0 | +0.623 ns func (an SRAM read, an estimate), +0.655 ns shift | flat timing |
| Hold, ff, flat across both levels | slack >= 0 | +0.100 ns | flat timing |
| Tap spread | 150 ps | 113 ps slow (`clk_tap_south` 2.641 to `clk_tap_strip` 2.755 ns), 53 ps fast | flat timing |
| Insertion delay, flat skew | 6.0 ns, 0.8 ns | 5.088 ns, 0.489 ns slow (skew an estimate) | flat timing |
| Hold buffers | under 8% | top 0.48%, partition 1.56% | flat timing |
| Idle power ratio | at most 15% | 5.97% by commit, 5.97% by reset | idle power |
| Tree wires below met4 | 15 um a pin | 0 of 45 nets over; closest `clk_root_0_out`, 121.18 um of its 180 um | `make check-core-routed` |

## Targets and measured results

Figures are those of run 31 (release 1.4); the record is
`runs/020-held-tree-wires.rst`, and `runs/` holds the earlier ones. Timing after routing is on extracted
parasitics. The SRAMs have a typical-only timing model, so every timing
figure on an SRAM path is an estimate, and so is the top's power.

| Target | Limit | Measured in run 31 | Source |
|---|---|---|---|
| Throughput | 32 words per cycle | 32 | `signoff run`, bench, workload |
| Port-to-port latency | 13 cycles, equal for all | 13 | same |
| Engine time per slot | at most 200 cycles | 192 by schedule, 192.83 bracketed from the ports | same, engine |
| Partition cells | 21,000 (twice the first synthesis) | 10,615 at synthesis, 10,306 logic, 12,832 in the final database without tap, decap and fill cells | sign-off, views |
| Top own cells | 15,000 (twice the first synthesis) | 7,320 at synthesis, 7,274 logic, 17,241 in the final database without tap, decap and fill cells | sign-off, views |
| Partition utilization | 48% | 47.9% at the floorplan, 54.0% of the core after routing (200,734 um2 of 371,466 um2) | floorplan check, sign-off |
| Top utilization | 44% around the SRAMs | 44.0% at the floorplan | floorplan check |
| Die aspect | about 1.3:1 | 2,430.64 x 1,868.64 um, 1.301:1 | sign-off |
| Partition outline | at most 392,840 um2 | 228.16 x 1,721.76 um, 392,837 um2 | sign-off |
| Die outline | at most 4,542,000 um2 | 2,430.64 x 1,868.64 um, 4,541,991 um2 | sign-off |
| Partition setup, ss 1.60 V 100 C | slack >= 0 | +1.562 ns (both modes) | sign-off |
| Partition hold, ff | slack >= 0 | +0.098 ns (both modes) | sign-off |
| Top setup, ss, top alone | slack >= 0 | +0.623 ns func (an SRAM read, an estimate), +0.655 ns shift (the `rst_n` bound) | sign-off |
| Top hold, ff, top alone | slack >= 0 | +0.174 ns (both modes) | sign-off |
| Setup, ss, flat across both levels | slack >= 0 | +0.623 ns func (an SRAM read, an estimate), +0.655 ns shift | flat timing |
| Hold, ff, flat across both levels | slack >= 0 | +0.100 ns (both modes), every top-to-partition path closed | flat timing |
| Tap spread | 150 ps over the eleven taps (four partition clock pins, seven `clk_tap_*`) | 113 ps slow, 53 ps fast | flat timing |
| Insertion delay | at most 6.0 ns | 5.088 ns slow, 1.889 ns fast | flat timing |
| Flat skew | at most 0.8 ns | 0.489 ns slow, 0.202 ns fast (estimates: an SRAM clock pin sets each) | flat timing |
| Hold buffers | under 8% of cell area | partition 1.56%, top 0.48% (final databases) | flat timing |
| Idle power ratio | at most 15% | 5.97% by commit, 5.97% by reset (typical cells and typical extracted wires of the views) | idle power |
| Partition power | | 24.29 mW at the workload, typical corner | sign-off |
| Top power | | 172.0 mW at the workload, each partition counted with the 24.29 mW of its own run and each SRAM with its Liberty power and the 8 mW that the sign-off limits add; an estimate | sign-off |
| IR drop | top 2%, partition 1% (3% per rail shared) | top 0.49% (8.81 mV), partition 0.007% (static) | sign-off |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at both levels and every corner | sign-off |
| Clock slew | 150 ps at typical | partition 0 of 5,024 pins over, worst 103.9 ps; top 0 of 1,349 pins over, worst 103.3 ps | sign-off |
| Antenna | kit rules | 0 nets at both levels | sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | top 28/30 and 19/20, partition 29/30 and 20/20 | sign-off |
| Coverage | 90% lines and branches | top 98.5% lines, 97.5% branches; partition 100% and 100% | sign-off |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/plan.rst` | specification: network, pipeline, settings word, engine, clocks, floorplan |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/integration.rst` | integration notes for the chip: outline, pins, supplies, clocks, resets, scan, port budgets, views and open items (run 31) |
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
simulation, the bridge's reset split and reset skew runs (`make reset-split`
and `make reset-skew`, built apart because they force registers inside the
bridge), the formal proof behind the
counter read's multicycle path (with a case that must fail) and the partition
scan shift simulation. `.ci/run` installs what it needs and calls it. From a
clean clone, with an empty `HOME`, it passed in 20 min 11 s on 4 threads
(commit aa9de61; the commits after it change the partition pins' antenna
model, the top's global route step and documents).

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

Run 31 was built in an empty build folder. `make final-slice THREADS=8` ran
at commit 92687a3, whose partition flow is this commit's, and took 2 h 58 min
with `make place-core THREADS=6` beside it; the partition's `signoff run
--release` matched every figure recorded for release 1.3. In the same build
folder `make final-core THREADS=12` ran from the tree step at commit 8ce2cf5,
and again from the repair stage to GDS at commit 12e7c76, whose flow is this
commit's. The steps of `make signoff` after the layout were run one by one on
those databases, the top's sign-off with `--release`, then with `--record`
and `--release` again; `make signoff` as one target was not run on this
release. Every step passed.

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
| `LEVEL.lef` | abstract with signal pins, power pins and obstructions | the abstract that the final step writes (VPWR and VGND on met4, met1 to met4 obstructed), with the gate and diode area of the partition's cells and the side area of its own wire on met1 to met4 behind each input pin (`flow/slice_pin_antenna.py`) | `write_abstract_lef` on `final.odb`, `flow/xc_core_abstract.tcl` (VDD and VSS on met5, met1 to met5 obstructed), with the gate and diode area behind each signal pin in the routed top, a partition's own where a port feeds a partition pin, and the side area of the wire behind each pin on met1 to met5 (`flow/core_pin_antenna.py`) |
| `LEVEL.v` | gate-level netlist without fill, tap and decap cells | copy of `final.v` | copy of `final.v`, with the four partitions and six SRAMs as instances |
| `LEVEL_CORNER.lib` | timing model, each corner written in an OpenROAD session of its own from that corner's extraction | the routed timing views, `flow/xc_slice_final_views.tcl` | `write_timing_model` with the partition's model of the same corner, `flow/xc_core_final_views.tcl` (slow and fast are estimates) |
| `LEVEL_CORNER.spef` | parasitics extracted with the kit's rules for the corner (`extract_corner`, `flow/extraction.tcl`) | the routed timing views | `flow/xc_core_extract.tcl` |
| `LEVEL_MODE_CORNER.sdc` | constraints of the mode, standing alone | `flow/views_sdc.tcl` | `flow/views_sdc.tcl` |
| `cells.txt` | cell count, cell area and hold buffers, for the flat timing | `flow/views_cells.tcl` | `flow/views_cells.tcl` |

The view SDCs are the committed mode SDCs with their comments, resolved for
one corner: each port budget is a plain `set_input_delay` or
`set_output_delay` against a named clock and the reference register pin that
the final database gives at that corner, so they source nothing and call no
procedure beyond standard SDC. `make views` times each level's final database
with each view SDC in a session without the sign-off's procedures and
compares it with the committed SDC read the sign-off's way, within 1 ps, and
fails on a `source` line or another procedure call (a case in `tests/cases/`
must fail). The partition's SDCs set a driving cell on its ports, which holds
for the partition timed alone. Both levels' timing models are written with
the func SDC less its driving cells and case analysis (`xc_slice_views.sdc`
and `xc_core_views.sdc` in the build folder), so they keep the scan arcs.
The SRAMs have a typical Liberty only, so the top's slow and fast models are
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
| Specification, interface, review table, integration notes | written; the closure review of run 17 is rows C1 to C9 of the review table; the integration notes give run 31's figures |
| RTL, both levels | frozen at commit bf49012 ("RTL freeze"), then changed in the APB bridge at commits ae112b4 (review rows B1 and B2) and 35d3a16 (rows B3 and B4); the bench's twelve runs pass at RTL, and the reset split and reset skew runs pass in their own builds |
| Constraints | `func` and `shift` at both levels; the top's shift mode times `scan_en`; SRAM derates and the SRAM clock pins' setup and hold uncertainty from `flow/sram_derates.py`; the view SDCs resolve the port budgets for each corner |
| Partition flow | to GDS and timing views; whole sign-off SIGNOFF PASS, 29 checks, with the release bars (run 31) |
| Top flow | met5 straps on the routing tracks, H-tree by geometry with eleven named taps and far branches and its rows kept from signals on met5, routing with no router marker, antenna model of the partition inputs with the partition's own wire and diodes beside its inputs, repair stage with the tree's wires held and tap stage after routing, GDS with npc gaps between abutting cells filled; whole sign-off SIGNOFF PASS, 31 checks, with the release bars (run 31) |
| Own scripts | floorplan and scan check, four-state reset simulation, reset split and reset skew runs, multicycle proof, scan shift through every chain of both levels, the H-tree's layers after routing, hand-off views, flat timing, hold buffer share and idle power ratio pass (run 31) |
| Release 1.4 | commit e815ffb, run 31: `signoff run --release` gives SIGNOFF PASS for the partition (29 checks) and the top (31 checks), and `make views` builds both levels |
| Release 1.3 | commit 87e43d0, run 29: `signoff run --release` gives SIGNOFF PASS for the partition (29 checks) and the top (31 checks), and `make views` builds both levels |
| Release 1.2 | commit ad06e39, run 28: `signoff run --release` gives SIGNOFF PASS for the partition (29 checks) and the top (31 checks), and `make views` builds both levels (the GDS copied again after the npc fill) |
| Release 1.1 | commit 8ccd20c, run 24: `signoff run --release` gives SIGNOFF PASS for the partition (29 checks) and the top (31 checks) on its build at commit b589789, and `make views` builds both levels |
| Release 1.0 | commit 1271aaa, the design of run 22: `signoff run --release` gives SIGNOFF PASS for the partition (29 checks) and the top (31 checks), and `make views` builds both levels (run 22) |

## Known issues

None of the layout is known to break the kit's rules or the project's own
limits where the sign-off command does not look. The following are not
measured by any check that was run.

- **Antennas across the partition boundary.** The top's antenna check sees
  the partition's own wire on an input net only through the reduced gate
  area that the flow gives the pin, and no flat measurement of the merged
  GDS was run. For the two nets that broke the rule in release 1.3,
  `check_antennas` on run 31's top with the partition's whole gate area,
  added to the partition's own share, gives 525.5 on met2 for
  `u_slice3/ingress_data[60]` (limit 2956, with its driver joined on met1)
  and 398.0 on met3 and 431.9 on met4 for `u_slice3/ingress_data[183]`
  (limits 2774 and 3130, with the diode beside the pin). These are
  estimates (`runs/020-held-tree-wires.rst`).
- **Antenna model of the partition.** The model counts every wire of the
  partition on a layer of the input's net, joined to the pin or not, and it
  takes the top's diode as joined on met1 or met2, which the router decides.
  The partition's outputs carry no model of their own wire, so a top gate
  driven from a partition output is checked against the top's wire alone.
- **Magic's antenna check.** Magic's `antennacheck` on the partition GDS of
  run 30, whose signed-off figures run 31's partition matched, reported 26 gates over, at most
  1.054 times the limit, where the sign-off command found none. The cause of
  the difference was not traced.

Open items stand in `signoff/pending`. The sign-off command accepts one list
of open items, so the testbench's known gaps and the mutants that no port can
show stand there too.
