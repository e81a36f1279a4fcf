Slew repair, clock leaves and the rebuild from a clean checkout
===============================================================

Run 15's sign-off left the top with 911 pins over the SDC's 0.5 ns slew
limit at the slow corner, 144 clock pins over 150 ps at the typical corner,
14 antenna nets and one setup miss on a test output, and the partition of
run 11 with 27 slew and 4 capacitance pins over the limits. The reports and
databases of both runs were read for the causes.

Causes
------

- Top slew: 826 of the 911 pins are antenna diodes. They sit on long wires
  that the repair on the global routes had left: the feed of
  ``u_apb_port.prdata[10]`` runs from a ``buf_16`` in the north band down
  the west strip on met2, 0.206 pF, with 33 diodes on it and 0.656 ns at
  its end; ``net8435`` carries 55 diodes. The diodes went in after the
  repair, and nothing repaired those nets again.
- Extraction: the route reports extracted with the platform's single
  nominal rule file, which put the same diodes at 0.53 ns; the slow corner's
  extraction (maximum wire, with the kit's via resistances) gives 0.655 ns.
- Top clock slew: the region trees stop splitting at 15 sinks a leaf, and
  the top's registers lie spread along the SRAMs and the bands, so leaves of
  8 to 14 sinks spanned up to 240 x 430 um. The root's own net ran 1.3 mm to
  the tap of the west strip region, carried 55 diodes and reached the root
  gates with 0.57 ns at the slow corner.
- Test output: on the global routes the path from slice 2's chain 3 to
  ``scan_out[11]`` had +0.554 ns, against -0.113 ns at sign-off. The
  launching clock reached the partition pin 1.19 ns later at sign-off, the
  capturing registers 0.88 ns later, and the top wire (2.6 mm, nine
  repeaters) took 0.33 ns more.
- Partition: on the output of ``g_stage[8].g_rank.rank_q[79]_reg`` the
  extraction has 0.109 pF of wire where the placement estimate has 0.067 pF
  (1.6 times), and short nets that detailed routing took round the congested
  middle of the column carry up to 3 times their estimate. The 35% margin of
  the second repair did not cover that.

Changes
-------

- Partition route step: the second repair on the global routes keeps a 55%
  margin on slew and capacitance.
- Every extraction of the flow and the project's own scripts uses the kit's
  rule file for its corner and the kit's via resistances
  (``flow/extraction.tcl``).
- Top tree step: the builder is given a fanout limit of 6 for the region
  trees only, which on the placement estimate at the slow corner put 24
  clock pins over 0.22 ns where 15 sinks a leaf put 63 (trials on run 15's
  placement; a limit of 4 put 14 over with 421 clock buffers against 290).
  The west strip region's tap is fed by a second ``buf_8`` beside the root,
  so that the root's own net stays short. The repair after the tree cuts
  wires at 500 um.

Run 16, partition
-----------------

The partition was routed again from run 11's clock tree database (95 min on
8 threads, route step to timing views). The second repair on the global
routes found 732 slew violations at the 55% margin and resized 729 cells
(231 at 35% in run 11). Detailed routing reached 0 markers, and four rounds
of diodes took the antenna nets from 357 to 58, 8, 2 and 0.

Its whole sign-off (13 min, 4 cores) passed every check but one: the
pending row of the old electrical miss, which nothing failed under any more.
The row was removed.

======================== ============= =============
Figure (sign-off)        Run 11        Run 16
======================== ============= =============
Setup, slow              +1.851 ns     +1.872 ns
Hold, fast               +0.080 ns     +0.074 ns
Slew pins over 1.5 ns    27            0
Capacitance pins over    4             0
Power, typical           24.13 mW      24.18 mW
Cell area                202,303 um2   203,810 um2
======================== ============= =============

With the kit's rules the partition's mean clock latency is 1.983 ns slow,
1.131 ns typical and 0.765 ns fast.

Run 16a, top trials
-------------------

Run 16a tried the top changes on run 15's placement and run 11's partition
views, with a second repair, global route and antenna round after the
diodes. Three attempts were stopped:

- Each repeater that repair puts on the global routes reroutes its nets at
  once (a backtrace showed the global router under each repeater). With a
  wire length limit of 500 um and a 40% margin there, the first pass had not
  finished after 30 minutes.
- Each repeater also makes the timer relevelize the whole graph. With a 40%
  margin in the tree step's repair, on the placement estimate, its first
  pass had not finished after 10 minutes.
- On the global routes left by the antenna repair, the estimate stopped with
  EST-0104 (inconsistent parasitics state).

The fourth attempt cut wires at 500 um in the tree step at a 20% margin and
made the second repair on the placement estimate. Detailed routing ended
with 213 markers after 14 passes (160 shorts, 53 spacing), most in the
south band west of the spine, where the second antenna round had added
about 80 diodes, and on met5 at the root's height, where the region taps'
nets had been given met5 guides beside the trunk. With markers left, the
antenna round after detailed routing did not run. Sign-off of its timing and
electrical checks (``--only``, on run 11's views):

================================== =================== ===================
Figure                             Run 15              Run 16a
================================== =================== ===================
Slew pins over 0.5 ns, slow        911                 213
Worst slew, slow                   1.848 ns            0.756 ns
Clock pins over 150 ps, typical    144                 109
Worst clock slew, typical          332 ps              276 ps
Antenna nets                       14                  54 (no round after
                                                       detailed routing)
Func setup, slow                   -0.113 ns           -0.386 ns
                                   (scan_out[11])      (scan_out[11])
================================== =================== ===================

With the kit's rules, the flow's own route report gave -0.386 ns of setup
at the slow corner, the figure that sign-off gave (run 15's nominal
extraction had read -0.036 ns against sign-off's -0.113 ns).

The global route step went back to run 15's single repair and antenna round,
without met5 guides on the taps' nets; the tree step keeps the 500 um limit,
the leaf limit and the root buffer.
