Far branches, partition pin antenna areas and the clean sign-off of run 22
========================================================================

Run 21 left the top SIGNOFF OPEN with three checks open (antenna at the four
partition clock pins, clock slew at the typical corner, slew at the slow
corner) and flat skew at the slow corner missed (0.958 ns). This record gives
the cause of each, the changes, the two trials that judged them, and run 22,
``make signoff`` from a clean clone.

Causes
------

- Flat skew and clock slew. The engine tree had 897 sinks, 892 of them in the
  channel around the root (y 1,142 to 1,384 um) and five word registers
  (``u_engine.word[16]``, ``[28]``, ``[37]``, ``[54]``, ``[60]``) at y 490 um
  beside the data pins of settings SRAMs 0 and 1, whose engine clock pins (at
  y 476 um) hung on the same tree. The tree builder spans the sinks' box, so
  its root sat at (1,295, 938) um, 300 um south of the registers, its
  second-level nets reached 1,029 um and its fourth-level ones 970 um. Its
  late end set the flat skew (``u_engine.word[54]_reg`` at 5.565 ns) and the
  worst clock slew (``u_engine.word[37]_reg`` at 302 ps). The other clock
  pins over 150 ps were the ``u_apb_core.map_*`` registers of the west
  region, on a net of 668 um: two ``u_apb_core.counter_clear`` registers
  400 um north of the region's other 149 stretched that tree the same way.
  The tree builder also hung ``u_engine.word[65]_reg`` on a third-level net
  beside eleven buffers, 0.26 ns ahead of the other engine registers.
- Antenna. The flow gave every partition input pin a gate area of 0.06 um2,
  so a single via4 onto a partition clock pin read 0.64 / 0.06 = 10.67 against
  6.00. The pin is the input of a ``clkbuf_16`` inside the partition, with
  0.852 um2 of gate.
- Slew at the slow corner. The last four pins were on two port nets, which
  the repair stage's repeater step skipped since a port is neither a cell
  driver nor a cell load: ``alarm_map`` ran 1,000 um round slice 0 on met1 and
  met2, and ``ingress_data[984]`` 300 um along the south edge to an input
  buffer 56 um from its pin.

Changes
-------

- Tree step: each tree spans the box of the middle 96% of its registers'
  coordinates, grown by 100 um; the sinks outside it get a far branch from
  the same tap (a ``buf_12`` beside the tap with delay cells ahead of it, a
  guided met5 and met4 wire to a ``clkbuf_16`` near the sinks, and a
  ``clkbuf_16`` for each group more than 300 um from the next). A register on
  a net that also drives clock buffers moves to the nearest leaf of its tree.
- Global route step: each partition input pin takes the gate and diode area
  of the partition's own cells on its net, from the routed partition's DEF
  (``flow/slice_pin_antenna.py``); the SRAM inputs keep 0.06 um2. A far
  branch's split net gets a diode beside each of its leaves.
- Repair stage: a port counts as the driver or load of its net, so port nets
  get the halfway repeater too.
- Hand-off views: the partition's abstract carries those areas on its input
  pins.
- ``check-cases``: a partition DEF with an input pin that reaches no gate
  must stop the area script (``tests/cases/slice_pin_antenna_floating.def``).

Trials on run 21's build
------------------------

Tree-step trials on 4 threads, on run 21's placement, judged each change on
the placement estimate at the slow corner. With a far branch for the engine
alone the engine registers' mean arrival came to 4.529 ns (run 21: 4.883 ns)
against the partitions' 4.571 ns, and the top's registers and SRAM clock pins
lay within 0.613 ns (run 21: 0.795 ns), the west region's ``u_apb_core.map_*``
registers the latest at 4.968 ns with 0.238 ns slews. With far branches for
every tree they lay within 0.581 ns, from ``u_engine.word[65]_reg`` at
4.355 ns to the far branch's SRAM pin at 4.936 ns, and moving that register to
a leaf brought them within 0.271 ns (4.666 to 4.936 ns), with no clock slew
over 0.17 ns at the slow corner.

Two trials then rebuilt the top from its tree step in copies of run 21's
build folder (run 21's placement and run 17's partition), on 8 threads.

Trial 22a (commit e74215d). Routing converged to no marker. The repair stage
left no slew pin and one antenna net, the engine far branch's split net,
whose 330 um of met3 to its west leaf broke the met3 side-area ratio (617
against 400); the partition clock pins passed. Sign-off's antenna, clocks,
electrical, slack and parasitics checks alone: clocks and electrical passed
(worst clock slew 117.6 ps at typical), setup +0.463 ns, hold +0.139 ns.

Trial 22b (commit b1c27de) added the diodes on the split net. The repair
stage's own report on its last extraction had no slew or capacitance pin
over a limit, no antenna net and no router marker, setup +0.458 ns and hold
+0.154 ns. Flat timing on its views passed at both corners in both modes:

==================================== ================ =================
Figure                               Run 21           Trial 22b
==================================== ================ =================
Flat setup, func, slow               +0.507 ns        +0.319 ns
Flat hold, fast                      +0.029 ns        +0.104 ns
Tap spread, slow / fast              103 / 49 ps      133 / 64 ps
Insertion delay, slow / fast         5.565 / 2.031 ns 5.080 / 1.891 ns
Flat skew, slow / fast               0.958 / 0.330 ns 0.478 / 0.197 ns
Hold buffers, top / partition        0.45% / 1.20%    1.78% / 1.20%
==================================== ================ =================

The flat skew now runs from ``u_settings2.u_sram/clk1`` at 4.602 ns (an SRAM
pin, so an estimate) to ``u_slice1/align1_q[212]_reg`` at 5.080 ns; the top's
registers lie within 4.658 to 4.953 ns and the partitions' within 4.742 to
5.080 ns. The taps spread 133 ps at the slow corner, from slice 2's clock pin
at 2.709 ns to the strip tap at 2.842 ns. ``signoff run --record`` on trial
22b wrote the top's figures to ``runs/signoff.csv``.

Run 22
------

Run 22 is the clean rebuild of both levels on 8 threads, in a fresh clone
with an empty build folder. ``make final-slice`` ran first, at commit
0292e21, whose partition inputs are those of the later commits. It took
100 min, and the partition's final database, DEF, netlist, abstract and
timing views came out bit for bit as run 17's. ``make signoff THREADS=8``
then ran at commit fce3c69 and took 51 min 01 s; commit 1271aaa, which
changes only ``runs/signoff.csv`` and this record, was pulled in while the
top was routing, before any sign-off step. The top's databases from
placement to ``final.odb`` and ``final.def`` have the md5 of trial 22b's.
Every step of the target passed:

::

    SIGNOFF PASS xc_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS xc_core: 31 passed; not applicable: frozen, rebuilt, faults
    PASS: flat skew func slow, 0.478 ns from u_settings2.u_sram/clk1 to u_slice1/align1_q[212]_reg/CLK
    PASS: tap spread func slow, 133 ps over 11 of 11 taps
    PASS: insertion delay func slow, 5.080 ns at u_slice1/align1_q[212]_reg/CLK, limit 6.0 ns
    idle_commit / full: 5.79% (limit 15%)
    idle_reset / full: 5.80% (limit 15%)

The reset simulation, the multicycle proof, the scan shift through 4 and
20 chains, the hand-off views, flat timing in both modes at both corners,
the hold buffer shares (top 1.78%, partition 1.20%) and the idle power ratio
passed. The sign-off figures equal trial 22b's: top setup +0.447 ns and hold
+0.140 ns, clock slew at most 117.6 ps at typical, no slew, capacitance or
antenna violation, IR drop 0.49%, power 171.7 mW (an estimate, with the
SRAMs' typical model), partition setup +1.872 ns and hold +0.074 ns.

==================================== ================ =================
Figure                               Run 21           Run 22
==================================== ================ =================
Top sign-off                         OPEN, 27 passed  PASS, 31 passed
Setup, top alone, slow               +0.411 ns        +0.447 ns
Hold, top alone, fast                +0.107 ns        +0.140 ns
Antenna nets                         4                0
Slew pins over 0.5 ns, slow          4                0
Clock pins over 150 ps, typical      34 (302 ps)      0 (117.6 ps)
Flat setup, func, slow               +0.507 ns        +0.319 ns
Flat hold, fast                      +0.029 ns        +0.104 ns
Tap spread, slow / fast              103 / 49 ps      133 / 64 ps
Insertion delay, slow / fast         5.565 / 2.031 ns 5.080 / 1.891 ns
Flat skew, slow / fast               0.958 / 0.330 ns 0.478 / 0.197 ns
Hold buffers, top / partition        0.45% / 1.20%    1.78% / 1.20%
Idle power ratio, commit / reset     5.62% / 5.62%    5.79% / 5.80%
==================================== ================ =================

The tap spread grew from 103 to 133 ps at the slow corner, within the
150 ps limit: slice 2's clock pin is now the earliest tap at 2.709 ns and the
strip tap the latest at 2.842 ns, and the partition pins alone spread 120 ps
(slice 1 at 2.829 ns). The hold buffers of the top grew from 0.45% to 1.78%
of its cell area, under the 8% limit, and flat setup fell from +0.507 to
+0.319 ns. None of these three changes was traced to its cause in this run.

Release
-------

``signoff run --release`` on run 22's build, in runs of their own, gave
SIGNOFF PASS for ``xc_slice`` (29 checks) and for ``xc_core`` (31 checks),
so commit 1271aaa is release 1.0. ``signoff run --record`` on run 22's build
then wrote the figures of both levels to ``runs/signoff.csv`` (SIGNOFF PASS,
28 and 30 checks with the record check not applicable), and no line of the
file changed.
