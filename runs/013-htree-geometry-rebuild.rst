H-tree by geometry, named taps and the rebuild of run 20
========================================================

Run 17's sign-off of the top left four classes open (antenna, a test output's
setup, clock slew at the typical corner and electrical slew at the slow
corner), and its flat timing missed tap spread, insertion delay and flat skew
at the slow corner. A review of run 17 traced these to the plan and the
flow; its findings are rows C1 to C9 of the design review. This record gives
the changes, the trials that found what the changes needed, and run 20, the
rebuild that followed.

Changes
-------

- Scan pins: the chains that pass through partition ``k`` have their top
  pins on the south and north edges directly below and above the
  partition's own scan pins (C1).
- H-tree: the root sits at the centre of the four partition clock pins, in
  the channel north of the map SRAM, with the ``clk`` pin level with it.
  Every branch has a head (a root gate, or a ``buf_8`` and ``buf_6`` that
  match it), two ``clkbuf_16`` and the same wire lengths (114, about 1,100 and
  about 400 um), the inner partitions' channel buffers 249 um below their
  pins. The sizing loop is gone (C2).
- Taps: six top regions (strip, west, south, north, east, spine) and the
  engine each end in a ``clk_tap_<region>`` buffer placed by a search for
  those wire lengths; latency delay cells sit below the tap (C3, C4).
- Leaves: SRAM clock pins get leaf buffers of their own, and region leaves
  are clustered by span, 12 sinks within 60 um (C5).
- Repeaters of at least ``buf_4`` from the tree step on, and the 42
  single-size ``a222oi_1`` gates of the counter read are rebuilt as an
  ``a22o_1`` and an ``a21oi_2`` (C6).
- Route guides from each tree wire's recorded first leg (met5 along rows,
  met4 down channels), three gcells wide, and a diode at each tree load from
  the start.
- The top's repair stage on the routed database (``7_eco``, run 17e).
- The top's shift SDC times ``scan_en`` (C7).

Trials on run 17's partition
----------------------------

Two trials of the top ran on run 17's partition views in folders of their
own, on 4 and 3 threads.

Run 20a had the new tree and scan pins. Its tree step put the partition taps
at 2.711 to 2.722 ns and the region taps at 2.651 to 2.667 ns on the
placement estimate at the slow corner (the engine's at 2.717 ns). Three faults
showed:

- A setup miss of -6.454 ns at sign-off, on ``u_slice3/counter_data[3]`` to
  ``u_apb_core.response_data[3]_reg``: repair had laid 64 ``clkbuf_2``
  along a 70 um wire behind ``_11666_``, an ``a222oi_1``. All 34 strings of
  six or more repeaters in run 20a, and the 38 of run 17, start at an
  ``a222oi_1``, whose own output slew at the slow corner (0.46 ns into
  4 fF) is over repair's target, and which has no larger size.
- ``insert_buffer`` makes its names unique with a number, and the renamed
  tree buffers and their nets shared one name. The netlist reader dropped the
  parasitics of 40 tree nets, and sign-off failed its parasitics check.
- Slice 1's tap came 150 ps after slice 0's, because the antenna round after
  detailed routing gave the tree's long wires diodes and new global routes
  without their guides: 610 um of slice 1's first wire ran on met1.

Run 20b rebuilt the placement with a ``buf_4`` behind each ``a222oi_1`` and
repeaters of at least ``buf_4``: placement then had no setup violation, and
the global route estimate read -0.152 ns. Its first route with a diode at
every tree load put every partition branch on met5 and met4 (``clk_slice1_0``
met4 471 um, met5 597 um, met1 33 um), but left two markers where slice 0's
wire passes over slice 1's clock pin on met5 in one gcell row. With guides
three gcells wide the route ended with no marker.

The partition
-------------

The partition was rebuilt from the clean checkout with its shift SDC timing
``scan_en`` as an input. Its databases up to ``6_1_cts.odb`` came out bit for
bit as run 17's (md5 of ``1_synth.v``, ``5_place.odb``, ``6_1_cts.odb`` and the
abstract). The shift hold repair then added one buffer (245 against 244),
detailed routing reached no marker, but 52 nets broke an antenna rule where
run 17 had 2, and the round after them went from 2,142 markers to 96, 94 and
94 in its last three passes. The run was stopped after 112 min. The shift SDC
went back to holding ``scan_en``, which makes every input of the partition
that of run 17, whose stamps matched file by file, so the partition's stages
from ``6_cts`` on were taken from run 17's build folder. Run 17's layout timed
with ``scan_en`` free passed shift setup (+1.872 ns) and hold (+0.069 ns).

Run 20
------

Run 20 is the top built in a clean clone from commit fff3a17 on 8 threads, on
the partition above. Synthesis to placement ran first (``make place-core``,
211 s), then ``make signoff`` from placement on (76 min to the end of the idle
power step). Earlier invocations of the same build folder had stopped on the
faults that runs 20a and 20b found. Every stage's inputs are those of
fff3a17.

The repair stage stopped in its first round, on a net with no input signal
load (``can't read "x1"``), and the routed database went on as
``7_eco.odb``, as the flow then provided. That fault is fixed in commit
46ba392, and run 20e below is the stage on run 20's routed top.

==================================== ================ =================
Figure                               Run 17           Run 20
==================================== ================ =================
Top sign-off                         OPEN, 27 passed  OPEN, 27 passed
                                                      (recording run)
Setup, top alone, slow               -0.295 ns        +0.253 ns
Hold, top alone, fast                +0.108 ns        +0.109 ns
Antenna nets                         12               15
Slew pins over 0.5 ns, slow          152              215
Slew pins over 0.5 ns, typical/fast  65 / 64          0 / 0
Clock pins over 150 ps, typical      105 (287 ps)     34 (314 ps)
Router markers, drc, LVS             0, pass, pass    0, pass, pass
Top power (SRAMs at 8 mW each)       173.5 mW         171.7 mW
Flat setup, func, slow               -0.429 ns        +0.347 ns
Flat hold, fast                      +0.033 ns        +0.031 ns
Tap spread, slow / fast              236 / 87 ps (4)  151 / 40 ps (11)
Insertion delay, slow / fast         6.065 / 2.145 ns 5.550 / 2.027 ns
Flat skew, slow / fast               1.786 / 0.591 ns 0.891 / 0.315 ns
Hold buffers, top / partition        1.39% / 1.20%    0.93% / 1.20%
Idle power ratio, commit / reset     6.62% / 6.62%    5.63% / 5.64%
==================================== ================ =================

The top's slack check failed only because ``signoff/pending`` still held the
row of run 17's test output miss, which nothing failed under any more, and
its record check because the figures changed. With the row gone, ``signoff
run --record`` gave SIGNOFF OPEN with 27 checks passed and antenna, clocks and
electrical open, and wrote the figures to ``runs/signoff.csv``; the partition's
recording run gave SIGNOFF PASS. The partition's sign-off gave
SIGNOFF PASS with 29 checks, the bench of ten runs passed on both levels'
final netlists (gatesim 20 of 20 at the top), and the four-state reset
simulation, the multicycle proof and the scan shift through all 4 and 20
chains passed. The idle power ratio, now on the typical parasitics of the
views, is 5.63% after a commit and 5.64% after a reset (run 17's 6.62% was
read on slow-corner parasitics).

At the slow corner the taps spread 151 ps: slice 1's clock pin at 2.803 ns
is the latest, and the region taps behind the ``buf_8`` and ``buf_6`` head
(2.652 to 2.707 ns, the strip's 2.762 ns) are the earliest. The pair matches
the gate within 10 ps at the fast corner but runs about 60 ps ahead of it at
the slow corner, where the Liberty tables at one load and slew had promised
13 ps. The flat skew of 0.891 ns lies inside the engine's own tree of 897
sinks, from ``u_engine.map_word[9]_reg`` at 4.659 ns to
``u_engine.word[54]_reg`` at 5.550 ns, whose level-two buffer drives 262 fF
with a 0.405 ns slew. The 34 clock pins over 150 ps at the typical corner are
that tree's leaves too. The 215 slew pins at the slow corner are 176 antenna
diodes on long signal wires, 27 repeater inputs and SRAM pins, which the
repair stage would have taken.

Run 21
------

Run 21 is ``make signoff`` on 8 threads at commit b58096c in a copy of run
20's build folder, so its stages up to placement are run 20's and it rebuilt
the top from the tree step on. Two changes went in: the ungated heads are a
``buf_8`` and a ``buf_4``, since the ``buf_6`` pair ran about 60 ps ahead of
the gates at the slow corner, and the repair stage with the fix of 46ba392.
On the placement estimate the tree step put all eleven taps within 2.711 to
2.730 ns at the slow corner.

The repair stage took four rounds and kept its result. By its own reports on
the extracted layout, slew pins over the limit at the slow corner went from
157 to 4, nets over an antenna ratio from 9 to the 4 partition clock taps,
with setup at +0.411 ns and hold at +0.105 ns after it.

==================================== ================ =================
Figure                               Run 20           Run 21
==================================== ================ =================
Flat setup, func, slow               +0.347 ns        +0.507 ns
Flat hold, fast                      +0.031 ns        +0.029 ns
Tap spread, slow / fast              151 / 40 ps      103 / 49 ps
Top sign-off, slew pins at slow      215              4
Top sign-off, antenna nets           15               4
Insertion delay, slow / fast         5.550 / 2.027 ns 5.565 / 2.031 ns
Flat skew, slow / fast               0.891 / 0.315 ns 0.958 / 0.330 ns
==================================== ================ =================

The top's whole sign-off in its recording run is SIGNOFF OPEN with 27 checks
passed: setup +0.411 ns, hold +0.107 ns, drc, LVS, equivalence and the bench
on the final netlists pass, and antenna, clocks and electrical stay open. The
four antenna nets are the partition clock tap nets, on via4 at each
``u_sliceN/clk`` at a ratio of 10.67 against 6.00: the pin sits inside the
partition, where no diode can go, and the 0.06 um2 gate area that the flow
gives macro inputs sets the ratio. The four slew pins at the slow corner are
the output ``alarm_map`` (0.542 ns) and three repeater and buffer inputs up to
0.507 ns. The 34 clock pins over 150 ps at the typical corner (worst
``u_engine.word[37]_reg/CLK`` at 302 ps) are leaves of the engine tree. Hold
buffers take 0.45% of the top's cell area. The partition's sign-off gave
SIGNOFF PASS again, and the reset simulation, the multicycle proof, the scan
shift through 4 and 20 chains and the idle power ratio (5.62% after a commit
and after a reset) passed.

The taps now lie within 103 ps at the slow corner (slice 1's clock pin the
latest at 2.846 ns, slice 2's the earliest at 2.743 ns). The flat skew at the
slow corner grew to 0.958 ns, from ``u_apb_core.counter_select[5]_reg`` at
4.607 ns to ``u_engine.word[54]_reg`` at 5.565 ns; the engine tree's latest
registers set its end in both runs.
