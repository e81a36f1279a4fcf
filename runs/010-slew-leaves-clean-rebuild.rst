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

Run 17, rebuild from a clean checkout
-------------------------------------

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder,
from commit d9c0a90. While the partition was being routed, the clone took
commits 4337aec and 7003a91 (the top's tree step and global route step as
described above) and 76d27ea (pending rows), before it reached those steps.
The first invocation was stopped after 123 min 47 s, in the top's detailed
routing, when run 16a had shown that the global route step then committed
ended with 213 router markers; the second invocation, after commit 7003a91,
took 75 min 39 s from the top's global route step to the end. Together:
199 min 26 s on 8 threads, with other runs on the machine.

The partition came out equal to run 16's: the same router and antenna
counts at each pass, and the same sign-off figures.

================================ ====================================================
Step                             Result
================================ ====================================================
``signoff run``, xc_slice        SIGNOFF PASS, 28 checks passed
``signoff run``, xc_core         SIGNOFF OPEN, 27 passed; open: antenna, slack,
                                 clocks, electrical (all in the pending list)
reset-sim                        pass, and the one-cycle reset case fails as it must
multicycle-proof                 pass, and the moving-select case fails as it must
scan-sim, scan-sim-top           pass (4 and 20 chains), crossed cases fail as they must
flat-timing                      7 failures, all at the slow corner (below)
idle-power                       pass: 6.62% after a commit and after a reset
================================ ====================================================

Top sign-off figures, run 17 (run 15 in brackets):

- Setup -0.295 ns at the slow corner on ``scan_out[11]`` (-0.113), three of
  1,216 port endpoints; hold +0.108 ns (+0.107); shift setup +0.312 ns.
- Electrical: 152 pins over 0.5 ns at the slow corner (911), 65 at typical
  and 64 at fast. The worst, 2.406 ns, are the 63 diodes on the wire from
  the buffer beside the root to the west strip region's tap: without met5
  guides it was routed on met1 to met4.
- Clock slew at the typical corner: 105 of 1,344 pins over 150 ps (144),
  worst ``u_settings_read.capture[116]_reg`` at 287 ps (332).
- Antenna: 12 nets (14), worst ``counter_data[58]`` on met3 at ratio 815
  against 400.
- Router markers 0, drc and LVS pass, levels passes on the partition's
  SIGNOFF PASS. IR drop 0.50% (partition 0.006%). Power 173.5 mW, of which
  158.5 mW is the SRAMs at 8 mW each and their Liberty (an estimate).

Flat timing, run 17, slow corner: setup -0.429 ns in func mode; tap spread
236 ps (2.256 to 2.492 ns; the tree step's estimate had put the taps within
60 ps); insertion delay 6.065 ns at ``u_core_reset_sync.q_reg``, behind the
slow wire to the west strip; flat skew 1.786 ns. At the fast corner
everything passes (tap spread 87 ps, insertion delay 2.145 ns, skew
0.591 ns, hold +0.033 ns).

Run 18, top trial with the strip wire on met5
---------------------------------------------

Run 18 rebuilt the top from run 17's placement and partition (8 threads)
with two changes to the tree step and the global route step: the buffer
beside the root and the west strip region's tap sit 24 um above the root's
height, clear of the trunk, and the wire between them gets met5 route
guides. Detailed routing ended at 0 markers; its whole sign-off gave SIGNOFF
FAIL on one drc marker (npc.2, the nitride poly cut spacing between two
cells, at 558.52, 795.44 um, in the west channel), so run 18 is not taken
and its two changes are not in the committed flow.

================================== =================== ===================
Figure                             Run 17              Run 18
================================== =================== ===================
drc                                pass                1 marker (npc.2)
Antenna nets                       12                  16
Slew pins over 0.5 ns, slow        152                 182
Slew pins over 0.5 ns, typ / fast  65 / 64             0 / 0
Worst slew, slow                   2.406 ns            0.740 ns
Clock pins over 150 ps, typical    105 (worst 287 ps)  107 (worst 263 ps)
Sign-off setup, slow               -0.295 ns           -0.202 ns
Flat setup, func, slow             -0.429 ns           -0.350 ns
Flat tap spread, slow              236 ps              137 ps
Flat insertion delay, slow         6.065 ns            5.145 ns
Flat skew, slow                    1.786 ns            0.859 ns
Flat hold, fast                    +0.033 ns           +0.065 ns
================================== =================== ===================

The met5 wire to the strip meets tap spread and insertion delay again; the
flat skew that is left is set by the clock pin of ``u_settings0.u_sram``
(5.145 ns), which joins a region leaf after the tree is built.

Run 19, top trial with padding at every legalisation
----------------------------------------------------

Run 19 kept run 18's two changes and padded ``conb_1`` and ``and2_0``
before every legalisation of the top, in the global route step too (8
threads, from run 17's placement and partition, 42 min to GDS). Detailed
routing ended at 0 markers with 10 antenna nets. Its whole sign-off gave
SIGNOFF FAIL on the same npc.2 marker at 558.52, 795.44 um, so the padding
is not its cause, and run 19 is not taken either. Its figures show what the
met5 wire to the strip is worth:

================================== =================== ===================
Figure                             Run 17              Run 19
================================== =================== ===================
drc                                pass                1 marker (npc.2)
Antenna nets                       12                  10
Slew pins over 0.5 ns, slow        152                 129
Slew pins over 0.5 ns, typ / fast  65 / 64             1 / 0
Worst slew, slow                   2.406 ns            0.813 ns
Clock pins over 150 ps, typical    105 (worst 287 ps)  106 (worst 260 ps)
Sign-off setup, slow               -0.295 ns           -0.117 ns
Flat setup, func, slow             -0.429 ns           -0.267 ns
Flat tap spread, slow / fast       236 / 87 ps         118 / 42 ps
Flat insertion delay, slow         6.065 ns            5.079 ns
Flat skew, slow / fast             1.786 / 0.591 ns    0.848 / 0.326 ns
Flat hold, fast                    +0.033 ns           +0.094 ns
================================== =================== ===================

Open after run 17
-----------------

- The wire to the west strip region: run 18's met5 route, once the npc.2
  marker that runs 18 and 19 left at 558.52, 795.44 um is understood (a
  flipped ``and2_0`` beside a decap in the west channel; padding at every
  legalisation did not move it).
- Clock slew at the typical corner on the region leaves along the SRAMs
  (105 pins); the leaf limit of 6 took 144 down to 105 only.
- Slew at the slow corner on diodes of long top wires (152 pins): a repair
  after the antenna round needs an estimate that the global routes left by
  the antenna repair accept (EST-0104 in run 16a), or a repair step on the
  routed database.
- Antenna: 12 nets after one round on the global routes and one after
  detailed routing.
- Test outputs ``scan_out[10]`` and ``scan_out[11]`` of slice 2 cross the
  die to the west edge (2.6 mm of top wire after the partition's own
  4.4 ns), -0.295 ns in func mode.

Excerpt of the run 17 sign-off outputs (verdict lines and the failing items, shortened):

::

    SIGNOFF PASS xc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    OPEN  antenna      0 of 1 items passed, 79 s
            fail nets: 12 nets break an antenna rule: counter_data[58] on met3 at wire8210/A (ratio 814.80, at most 400.00), net8455 on met4 at wire7047/A (ratio 2901.37, at most 2773.88), net4637 on met2
    OPEN  slack        47 of 48 items passed, 112 s
            fail output_setup/func/ss_100C_1v60: -0.29513 ns (at least 0), u_slice2/scan_out[3] to scan_out[11]; 3 of 1216 endpoints miss, by 0.7853 ns in all
    OPEN  electrical   13 of 19 items passed, 112 s
            fail slew/func/ss_100C_1v60: 152 pins over; worst ANTENNA_1903/DIODE 2.406 ns (at most 0.5), ANTENNA_1670/DIODE 2.406 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 65 pins over; worst ANTENNA_1903/DIODE 1.596 ns (at most 0.5), ANTENNA_1670/DIODE 1.596 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 64 pins over; worst ANTENNA_1903/DIODE 1.118 ns (at most 0.5), ANTENNA_1670/DIODE 1.118 ns (at most 0.5)
    OPEN  clocks       14 of 16 items passed, 265 s
            fail slew/func/tt_025C_1v80: 287.29 ps (at most 150), u_settings_read.capture[116]_reg/CLK; 105 of 1344 pins over
    SIGNOFF OPEN xc_core (not signed off): 27 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, faults
