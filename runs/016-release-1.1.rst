Release 1.1, run 24
===================

Run 24 is release 1.1: one ``make signoff THREADS=8`` from a clean clone at
commit 8ccd20c with an empty build folder, with nothing pulled in during the
run. It carries the hand-off corrections H1 to H11 of the review table (record
015) and the partition's rebuild with its minimum port budgets by source and
its scan enable tree (H6, H7). A first start at the same commit was stopped by
a machine restart in the partition's second antenna round; run 24 started
again from an empty build folder. The records (``runs/signoff.csv``) landed
after it in commit b589789, which changes no flow input.

Times
-----

On 8 threads, 3 h 24 min in all (the log's first and last lines): the
partition from synthesis to its routed database in 2 h 30 min (detailed route 22 passes to no marker, then
three antenna rounds: 359 nets and 527 diodes, 67 nets and 109 diodes, 10
nets and 14 diodes, each followed by a detailed route to no marker), its
final step and views, the top from synthesis to GDS in 24 min, and the
sign-off steps.

Partition
---------

The clock tree stage gave 310 hold buffers (1.58% of the cell area) and the
scan enable tree 85 buffers over 5,024 loads; global routing left an overflow
of 1 (band 8). On the final database the hold buffers are 313 (1.56%).

========================================= ============ ============
Figure                                    Run 22       Run 24
========================================= ============ ============
Setup, slow, both modes (ns)              +1.872       +1.562
Hold, fast, both modes (ns)               +0.074       +0.098
Shift setup, slow, view check (ns)        n/r          +18.324
Cell area (um2)                           203,808      200,734
Timed endpoints                           20,716       25,740
Exceptions                                2            1
Power at the workload, typical (mW)       24.18        24.29
Hold buffers, final                       1.20%        1.56%
========================================= ============ ============

The timed endpoints grow by the scan enables, which the shift mode now times.

Top and flat timing
-------------------

The top's flow is that of run 23b. Figures from ``make signoff``'s own
scripts on the views that ``make views`` wrote from the final databases:

========================================= ============ ============
Figure                                    Run 23b      Run 24
========================================= ============ ============
Top setup, slow, top alone (ns)           +0.571       +0.438
Top hold, fast, top alone (ns)            +0.118       +0.155
Clock slew at typical, worst (ps)         117.6        117.3
IR drop, top (VDD)                        0.49%        0.491%
Top power, workload (mW, estimate)        171.7        171.9
Flat setup, slow, func (ns)               +0.571       +0.438
Flat register to register, slow (ns)      +0.571       +0.516
Flat hold, fast, func (ns)                +0.062       +0.100
Tap spread, slow and fast (ps)            109, 57      92, 51
Insertion delay, slow and fast (ns)       n/r          5.163, 1.911
Flat skew, slow and fast (ns, estimate)   n/r          0.448, 0.164
Top hold buffers                          1.67%        0.43%
Idle ratio, commit and reset              5.77, 5.77%  5.91, 5.92%
Tree nets over 15 um a pin below met4     6 of 45      6 of 45
View SDC against committed SDC            0.000 ps     0.000 ps
========================================= ============ ============

The flat setup of +0.438 ns is the recovery bound of ``rst_n`` at
``u_apb_port.u_ready_sync.q_reg/RESET_B``; the worst register path is the
map's APB read, ``u_map.u_sram/dout0[28]`` to
``u_apb_core.response_data[28]_reg/D``, +0.516 ns, an estimate on the SRAMs'
typical-only model.

Taps at the slow corner (ns): ``u_slice0`` 2.785, ``u_slice1`` 2.831,
``u_slice2`` 2.739, ``u_slice3`` 2.765, ``clk_tap_east`` 2.759,
``clk_tap_north`` 2.783, ``clk_tap_south`` 2.745, ``clk_tap_spine`` 2.764,
``clk_tap_strip`` 2.816, ``clk_tap_west`` 2.797, ``clk_tap_engine`` 2.794.
At the fast corner: 1.004, 1.020, 0.986, 0.994, 1.014, 1.030, 1.018, 1.022,
1.037, 1.036, 1.003. Slice 1 stays the latest partition tap and slice 2 the
earliest, 92 ps apart at the slow corner; the west channel's coupling traced
in record 015 stands.

Partition ports in the flat read (func mode, slack and earliest data from the
partition's mean clock, slow / typical / fast, ns):

============================== ======================= ========================== =========================
Partition pins                 Setup slack             Hold slack                 Earliest data
============================== ======================= ========================== =========================
``ingress_data`` (min -0.20)   +2.663 / +4.362 / +4.976 +1.019 / +0.454 / +0.283  -0.030 / -0.032 / -0.023
``settings_*`` (min 0.0)       +6.535 / +9.369 / +10.530 +1.738 / +0.888 / +0.552 +0.846 / +0.452 / +0.289
``counter_*`` (min 0.0)        +6.259 / +9.216 / +10.418 +1.694 / +0.789 / +0.480 +0.583 / +0.276 / +0.164
``rst_n`` (min 0.0)            +1.188 / +6.396 / +8.569 +6.191 / +3.339 / +2.196  +5.573 / +3.045 / +2.020
``scan_in`` (min -0.20)        +3.083 / +4.584 / +5.113 +1.212 / +0.549 / +0.344  -0.020 / -0.029 / -0.021
``egress_data`` (out)          +3.903 / +4.948 / +5.365 +1.332 / +0.660 / +0.402  output
``counter_data`` (out)         +4.700 / +8.386 / +9.970 +2.590 / +1.272 / +0.758  output
``alarm_*`` (out)              +3.374 / +7.665 / +9.402 +2.409 / +1.187 / +0.706  output
``scan_out`` (out)             +3.764 / +4.886 / +5.338 +1.385 / +0.693 / +0.425  output
============================== ======================= ========================== =========================

The partition input check passes at every mode and corner: the least margin
against the view SDC's minimum input delay is 0.170 ns at the slow corner
(``ingress_data[194]``, -0.030 ns at ``u_slice1/hold1094/A``) and 0.164 ns at
the fast corner (``counter_clear``).

Shift mode, ``scan_en`` in the flat read: setup +17.945 / +23.085 / +25.231
ns, hold +2.498 / +1.362 / +0.864 ns (slow / typical / fast), earliest at the
partitions +1.151 ns (slow) and +0.449 ns (fast) after the partition's mean
clock. Within the partition, shift-mode setup at the slow corner is +18.324
ns against the 28 ns ``scan_en`` budget (20 ns port budget and 8 ns of the
top's share).

Sign-off
--------

``make signoff`` ran every step. The sign-off of the partition failed only
its record check (setup 1.562 against the recorded 1.872 ns, 25,740 timed
endpoints against 20,716, one exception against two: the new budgets and the
timed scan enable), and the top's failed only its levels check, which reads
the partition's verdict. ``make check-core-routed`` failed on the tree layer
rule, listed in ``signoff/pending`` (``htree_layers``): ``clk_branch_spine_0_out``
592.90 um, ``clk_branch_west_0_out`` 578.76, ``clk_branch_strip_1_out``
255.00, ``clk_branch_north_0_out`` 186.23, ``clk_branch_engine_1_out`` 53.59
and ``clk_slice3_0_out`` 51.36 um below met4, against 45 um of pin drops.
Every other step passed: reset simulation, multicycle proof, scan shift
through 4 and 20 chains, ``make views`` (every view SDC within 0.000 ps of the
committed one), flat timing and the idle power ratio, each with its cases.

``signoff run --record`` on the build of run 24 then gave SIGNOFF PASS for
the partition (28 checks, the record not compared) and the top (30 checks),
and wrote ``runs/signoff.csv``. ``signoff run --release`` ran on the same
build at commit b589789; its verdicts are in the README.

``make ci`` passed from a clean clone at commit 8ccd20c with an empty
``HOME`` on 4 threads in 11 min 18 s.

Open
----

- ``htree_layers`` (H3), as above.
- The tap spread's cause (H4), the west channel's coupling on slice 1's
  branch, is not removed; the spread is 92 ps slow and 51 ps fast.
