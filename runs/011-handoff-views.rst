Hand-off views, flat timing on them and the idle ratio at typical
=================================================================

Until now the flat timing extracted its own netlists and parasitics from the
final databases, so what it timed was never what a user of the blocks would
receive. It measured tap spread over the four partition clock pins only,
while the top's six region taps went unmeasured. The idle power ratio read
slow-corner SPEF against the typical cell library. All three were changed
and run on run 17's databases (commit 512783f plus the changes below, 3
threads, other runs on the machine). No layout stage was run.

Changes
-------

- ``make views`` writes GDS, abstract, Liberty at three corners, netlist,
  SPEF at three corners and the mode SDCs of each level into
  ``build/views`` (README, Hand-off views).
- The flat timing reads the netlists, SPEF and cell counts of
  ``build/views``. Its own extraction and the ``FLAT_ESTIMATE`` path for
  unrouted databases are gone, since views exist only for final databases.
- Tap spread is taken over ten taps at each mode and corner: the four
  partition clock pins and the input ``A`` of the buffers ``clk_tap_q0`` to
  ``clk_tap_q3``, ``clk_tap_strip`` and ``clk_tap_engine``. A tap that is
  missing, unconnected or without an arrival fails the run, and so does any
  other ``clk_tap_`` cell.
- The idle power ratio reads the typical-corner SPEF of both levels from
  ``build/views``. Its bench build takes the thread count and starts from an
  empty object folder, because a folder left by another checkout names that
  checkout's sources (run 17's folder stopped the first attempt).

Results on run 17
-----------------

The top's views SPEF have the same sizes as the flat timing's own extraction
of run 17 had, and the partition's are the files its timing views wrote.
Setup, hold, insertion delay and flat skew came out as in run 17.

================================= ================= ==================
Figure (flat, run 17)             Slow              Fast
================================= ================= ==================
Setup, func                       -0.429 ns         +3.866 ns
Setup, shift                      +0.312 ns         +4.602 ns
Hold, func and shift              +0.297 ns         +0.033 ns
Spread of the four partition taps 236 ps            87 ps
Taps present, of ten              4                 4
Insertion delay                   6.065 ns          2.145 ns
Flat skew                         1.786 ns          0.591 ns
================================= ================= ==================

Run 17 has no ``clk_tap_`` cells, so the tap check fails at every mode and
corner, as it must on that database:

::

  FAIL: taps func slow, 6 of 10 unusable: clk_tap_q0 missing, clk_tap_q1 missing, clk_tap_q2 missing, clk_tap_q3 missing, clk_tap_strip missing, clk_tap_engine missing
  FAIL: tap spread func slow, 236 ps over 4 of 10 taps (u_slice0 2.350, u_slice1 2.346, u_slice2 2.492, u_slice3 2.256, clk_tap_q0 missing, ...), limit 150 ps

The check now has 13 failures against 7 before: the tap check at all four
runs, and the tap spread at the two fast runs, which passed on four taps.

The missing-tap case (``tests/cases/flat_timing_tap_missing.tcl``) renames
instances in a copy of the top's netlist and slow SPEF. On a database with
the ten taps it renames ``clk_tap_q1`` away. Run 17 has none, so the case
gives five of run 17's region tap buffers their new names and leaves the
q1 buffer (``clk_top_match1_07821``) as it is. The check then fails on that
tap alone, as it must:

::

  FAIL: taps func slow, 1 of 10 unusable: clk_tap_q1 missing
  FAIL: tap spread func slow, 3177 ps over 9 of 10 taps (u_slice0 2.350, u_slice1 2.346, u_slice2 2.492, u_slice3 2.256, clk_tap_q0 2.736, clk_tap_q1 missing, clk_tap_q2 2.729, clk_tap_q3 2.988, clk_tap_strip 5.433, clk_tap_engine 2.996), limit 150 ps

Those arrivals show where run 17's region taps sit: behind the delay cells
that match each region to the partitions' tap-to-register latency. They
arrive 0.24 to 0.74 ns after the partition pins, and the strip's tap up to
3.18 ns after, behind its slow wire. A spread of 150 ps over all ten taps
would need each region's ``clk_tap_`` buffer at the depth of the partition
pins in the tree, ahead of its delay cells.

The idle power ratio on the typical SPEF of both levels passes:

================== ================== ====================
Window             Run 17, slow SPEF  Run 17, typical SPEF
================== ================== ====================
Full load          207.60 mW          201.34 mW
Idle after commit  13.74 mW           13.17 mW
Idle after reset   13.75 mW           13.18 mW
Ratio by commit    6.62%              6.54%
Ratio by reset     6.62%              6.55%
================== ================== ====================

The figures are standard cells only. The SRAMs (9.67 mW in every window) are
reported and not counted.

=========================== ============ ==============================================
Step (3 threads)            Time         Result
=========================== ============ ==============================================
``make views``              1 min 15 s   both folders written, no layout stage run
``make flat-timing``        5 min 8 s    13 failures (above); both cases fail as they must
``make idle-power``         14 min 8 s   6.54% and 6.55%; the gates-open case fails as it must
=========================== ============ ==============================================

Not run or not checked
----------------------

- ``make signoff`` and the sign-off command were not run. The views were
  not read by any tool other than the flat timing and the idle power ratio.
  The top's Liberty models and abstract were read back by eye only (pins,
  corners, power pins).
- The top's timing models rest on the SRAMs' typical view at every corner,
  so its slow and fast models are estimates.
- The missing-tap case on run 17 rests on the case's own naming of run 17's
  taps. It has not been run on a database whose tree names its taps.
