Repair stage on the routed top
==============================

Run 17's sign-off left the top with 152 pins over the SDC's 0.5 ns slew
limit at the slow corner (65 at typical, 64 at fast) and 12 nets over the
antenna ratio. Run 17e is a repair stage on run 17's routed database
(``build/xc_core/7_route.odb``), which writes ``7_eco.odb``. Finish and GDS
now start from that database, and the route reports read it.

Causes
------

- 66 of the 152 slew pins sit on clock nets: the 63 diodes, the delay cell
  and the driver of the wire from the buffer beside the root to the west
  strip region's tap (2.406 ns), and ``u_settings3.u_sram/clk1``. The tree
  step owns them.
- The other 86 pins sit on 20 signal nets. Thirteen are wires of 897 to
  1,472 um, mostly on met2, left by the repairs ahead of routing, which
  judged them on estimates. Six of them go round a partition or an SRAM at
  1.9 to 2.6 times their pins' span (``net1210`` runs 1,345 um for 570 um),
  and six carry antenna diodes. The rest are a scan input feed and an SRAM
  address net loaded with 35 and 34 diodes, an SRAM data pin 330 um from
  its register, and four short outputs of ``a222oi_1`` and ``a31oi_1``
  gates.
- 4 of the 12 antenna nets are the partitions' clock tap nets, over the
  ratio on via4 (10.67 against 6) and on met5 at the partition pins. The
  other 8 are signal nets. Five of their gates are macro pins (three SRAM
  address pins, two partition settings pins), whose assumed 0.06 um2 gate
  area leaves ratios up to 8,228 against 4,687 even with the diodes already
  there, and the router's own repair skips any net with diodes (GRT-0243),
  which is five of the eight.

Stage
-----

``flow/xc_core_eco.tcl`` reads the routed database and works in rounds.
Each round starts from a fresh extraction with the kit's rules, made by
``flow/xc_core_extract.tcl`` in a session of its own, because an extraction
inside the session rewrites wires that the router then cannot read back
(DRT-1010). Clock nets and the tree's buffers are held, and registers and
clock gates keep their size. In a round:

1. every signal net over a limit with more than 300 um of wire gets a
   ``buf_8`` halfway along its route, found on the routed shapes, for the
   loads beyond that point,
2. ``repair_design`` at a 10% margin handles the drivers too weak for their
   load,
3. each gate still over the antenna ratio on a signal net gets a diode
   beside it, and a macro pin a ``buf_8`` beside it,
4. the new cells are legalised with every other cell locked, the nets at
   new or resized cells lose their wires, and the incremental global route
   and detailed route rebuild them.

A net whose driver has negative setup slack is left as it is. Rounds
continue while the count of nets and gates to repair falls, at most six.
The stage fails if the router leaves markers, if a signal net still breaks
an antenna rule, or if setup or hold at either corner ends worse than on the
routed database. Its figures before and after are in
``reports/7_eco_before.txt`` and ``reports/7_eco_after.txt``.

Three trials of run 17e were not kept:

- ``repair_design`` at a 20% margin ahead of the halfway repeaters rerouted
  458 nets in its first round. Its buffers follow the pins' steiner tree,
  which crosses partitions and SRAMs, and legalisation moved some of them
  up to 216 um. Setup at the slow corner fell to -0.667 ns on
  ``scan_out[11]``.
- With halfway repeaters first, signal slew fell to one pin, but the
  repeater on the 1,118 um feed of ``scan_out[11]`` cost that test output
  0.178 ns (-0.470 ns), which led to the setup rule above.
- With the antenna round after the slew rounds, a diode pushed
  ``wire8305/A`` over the slew limit, so both repairs share a round now.

Run 17e
------

``make -o build/xc_core/7_route.odb build/xc_core/7_eco.odb`` took
21 min 35 s on 4 threads, on run 17's database and partition views.

===== ========================= =================== ========= ===========
Round Signal nets over a limit  Antenna gates       New cells Nets routed
===== ========================= =================== ========= ===========
1     19 (and one kept)         8                   51        123
2     5                         5                   18        31
3     1                         2                   9         16
4     0                         2                   5         8
5     1                         0                   3         6
6     2                         0                   stopped
===== ========================= =================== ========= ===========

Detailed routing ended each round at 0 markers. Finish and GDS took 17 s.
``signoff run --only timing,antenna -j 4`` took 2 min 45 s and
``--only drc,lvs`` took 10 min 33 s.

================================== =================== ===================
Figure (sign-off)                  Run 17              Run 17e
================================== =================== ===================
Slew pins over 0.5 ns, slow        152                 75 (66 on clock nets)
Slew pins over 0.5 ns, typ / fast  65 / 64             65 / 64 (all clock)
Worst slew, slow                   2.406 ns            2.445 ns
Capacitance pins over              0                   0
Antenna nets                       12                  4 (clock taps)
Func setup, slow                   -0.295 ns           -0.289 ns
                                   (scan_out[11])      (scan_out[10])
Setup misses at ports, in all      0.785 ns            0.754 ns
Hold, fast                         +0.108 ns           +0.109 ns
Clock pins over 150 ps, typical    105 (287 ps)        105 (287 ps)
drc                                pass                pass
LVS                                pass                pass
================================== =================== ===================

The stage's own report agrees with sign-off at the slow corner:

::

    slow  setup  wns   -0.286  tns    -0.743
    fast  hold   wns    0.105  tns     0.000
    slow  slew        pins over   75  on clock nets   66  on signal nets    9
    fast  slew        pins over   64  on clock nets   64  on signal nets    0
    antenna nets 4  clock 4  signal 0
    router markers 0

Left open
---------

======================================== ===== ========= ==============================================
Pins over the slew limit, slow           Pins  Worst     Cause
======================================== ===== ========= ==============================================
clock wire to the west strip region      65    2.445 ns  clock net, for the tree step
``u_settings3.u_sram/clk1``              1     0.567 ns  clock net, for the tree step
feed of ``scan_out[11]`` (``net8547``)   5     0.509 ns  kept for setup, the test output misses by
                                                         0.25 ns in func mode (the stage's figure)
``_11657_/Y``, ``_11632_/Y`` and loads   4     0.512 ns  ``a222oi_1`` of the APB read mux, which has
                                                         no larger size, behind select lines at 0.40
                                                         and 0.43 ns, on a load of 5 fF
======================================== ===== ========= ==============================================

The four antenna nets are the clock tap nets of the partitions, which the
stage does not touch. The router moved 12 clock wires beside the rerouted
nets by a few shapes each, the most ``clknet_0_pclk_west_07838`` (471.3 to
505.2 um). Neither a net's wire type set to FIXED nor its fixed-bump flag
kept the router off it in a trial on run 17's database. The clock slew
figures at the typical corner did not change. The worst clock wire rose
from 2.406 to 2.445 ns at the slow corner although the router did not move
it, and the cause was not traced.

The stage times the func mode at the slow and fast corners only, so the
typical corner and the shift mode were seen only in sign-off. Flat timing,
the whole sign-off and the drc check's density rules were not run on run
17e, and the partitions and SRAMs stay black boxes in drc and LVS.

``make check-eco-cases`` runs the stage with no round on run 17's routed top
and a damaged route report (``tests/cases/xc_core_eco_markers.rpt``). It was
refused for both the two markers and the 8 signal antenna nets, as it must
be (1 min 2 s). The refusal on worse setup or hold has no case.

The committed stage differs from the one that made run 17e in its comments
and the order of its first two lines, its extraction script's name
(``flow/xc_core_eco_extract.tcl``), and in what follows a refusal: a repair
that leaves markers, signal antennas or worse timing, or a stage that stops,
now hands the routed database on as ``7_eco.odb`` with the reasons in
``reports/7_eco_refused.txt``, so that sign-off judges the routed top. The
case above checks for that file.
