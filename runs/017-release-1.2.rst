Release 1.2, runs 25 to 28
==========================

Runs 25 to 28 rebuild both levels after two changes to the APB bridge (rows
B1 and B2 of the review table), which reached the top's RTL, constraints and
sign-off configuration but no partition input. Runs 25 to 27 missed the
top's sign-off; run 28, with the top flow of commit 49c3b81 and the GDS
stream of commit 2095fd8, passes the sign-off of both levels with the
release bars, and is release 1.2.

Cause and fix
-------------

The pin ``rst_n`` cleared both flops of the ``core_ready`` synchroniser on
``pclk``, and ``core_ready`` fed the port's state machine and holding
registers as data. A clear that fell in the setup window of a ``pclk`` edge
could leave ``request`` high while the port answered PSLVERR and went back to
IDLE. The ``clk`` side leaves a core reset waiting for the request to fall,
so the next access waited for ever. Static timing could not see this, since
the ``rst_n`` bound ends at the ``RESET_B`` pins and no check times through a
clear-to-Q arc, and zero-delay simulation gives every register the same
value. ``xc_ready_sync`` now has a first stage that the pin clears and a
second stage without a clear, which the state machine reads. ``request`` also
reads the first stage in run 25, so that an access set up on the first edge
after a ``pclk`` stop that spans a core reset is not passed to the ``clk``
side. The ``rst_n`` bound ends at the first stage's ``RESET_B`` alone.

``xc_apb_core`` decided whether to refuse a commit or a map write on the
``clk`` edge before the one that performs it, from ``fill_busy |
swap_armed`` as they stood before that edge. A flip or an error stop on the
deciding edge therefore still refused it. ``xc_control`` now gives
``commands_refused``, the two bits as the deciding edge leaves them, and the
map branch loads address, mask and data whatever the refusal, so that only
the select, the state and the answer depend on it. This adds a path from
``frame_start`` into the bridge, +2.63 ns at the slow corner after placement.

New bench runs cover both: ``reset_split`` forces every disagreement of the
port's registers on the edge of the clear (2 and 4 runs on the new RTL, 512
on the old, which hangs), ``pclk_stop`` writes the map on the first edge
after a stop that spans a core reset (24 restarts), and ``refusals`` places
commits and map writes on the flip's edge and the edges around an error
stop. Each has a bench case that restores the fault and must fail it.

Run 25
------

``make final-slice THREADS=8`` from a clean clone at commit 896f6a3, whose
partition inputs are those of release 1.1, ran while the bridge was changed;
the top was placed at commit ae112b4 and ``make signoff THREADS=8`` ran on the
same build at commit de790fb. The partition took 2 h 59 min on a machine
shared with the top's placement and ``make ci``. Its antenna rounds repaired
359, 67 and 10 nets with 527, 109 and 14 diodes, as in run 24, and its
sign-off gave SIGNOFF PASS (29 checks) with a record check that matched every
recorded figure of run 24 (17 of 17), so the partition is unchanged.

The top's sign-off failed three checks:

::

    FAIL  crossings    9 of 11 items passed
          fail reset/rst_n: rst_n to u_apb_port.u_ready_sync.first_reg: stage 1 of 2
          (u_apb_port.u_ready_sync.first_reg) must feed one flip-flop of its own clock
          and nothing else, and feeds u_apb_port.request_reg, u_apb_port.u_ready_sync.q_reg
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 201.09 ps (at most 150), u_control.error_slot[3]_reg/CLK;
          6 of 1344 pins over
    FAIL  record       18 of 19 items passed
          fail excepted_endpoints: 580, recorded as 584 (within 0.02)

The first is the read of the first stage by ``request``. The core side now
does that job instead: after a core reset it takes no access until it has
seen ``core_ready`` low, through a new two-stage synchroniser on ``clk``
(``u_apb_core.u_port_ready_sync``), and the first stage feeds its second
stage alone. The bench cases ``ready_first_stage`` (second stage bypassed)
and ``stopped_reset_missed`` (the wait removed) fail ``reset_split`` and
``pclk_stop`` as they must.

The slew was on ``clknet_2_1__leaf_clk_drive_spine_out``, a second-level net
of the spine tree that the tree builder gave six registers directly, from
x = 872 to 1,594 um (``u_settings_read.slot[0]`` and ``slot[1]`` at 1,594 um,
``capture_valid`` at 1,431 um, the driver at 1,090 um). A register more than
150 um from a driver above the leaves now moves to the nearest leaf of its
tree when that leaf is nearer, as registers on nets that also drive buffers
already did. The record check counts four fewer excepted endpoints, the
``RESET_B`` of the old second stage among them, and is renewed with
``signoff run --record``.

Run 25's top otherwise passed: setup +0.294 ns at the slow corner (the map's
APB read into ``u_apb_core.response_data[21]``, an estimate), hold +0.120 ns
at the fast corner, ``rst_n`` recovery +1.659 ns, 0 DRC, LVS and antenna
clean, power 172.06 mW (an estimate). Its make signoff was stopped during
the own scripts once the causes above were known.

Run 26
------

``make signoff THREADS=8`` on run 25's build at commit a92795e, with the top
rebuilt from synthesis at commit 03a96dc through placement (the first start,
stopped in global routing once its tree step was seen to move nothing) and
from the tree step at a92795e. The tree step gave five far register groups a
``clkbuf_8`` each (spine 5 registers, west 8, 2 and 1, east 1). Before the
repair stage the top had setup +0.055 ns at the slow corner, 93 slew pins at
the slow corner and 6 antenna nets, one of them a clock leaf
(``clknet_3_6_0_clk_drive_south_out`` at ``u_settings_read.capture[31]_reg``).
The repair stage fixed the signal nets, but its routing moved the engine's
branch wire ``clk_branch_engine_0_out`` and took 34 ps of setup slack, so it
refused and the routed database went on unrepaired:

::

    clock tree wires changed by the repair: clk_branch_engine_0_out
    setup slack at the slow corner fell by 34 ps, from 0.055 to 0.021 ns, more than 20 ps

The partition's sign-off passed again (29 checks). The top's failed five:

::

    FAIL  antenna      6 nets break an antenna rule: net4295 on met3 at u_settings0.u_sram/addr0[4]
                       (ratio 7976.80, at most 6425.36), net4455 on met3 at u_map.u_sram/csb1, ...
    FAIL  electrical   slew/func/ss_100C_1v60: 93 pins over; worst u_settings0.u_sram/addr0[5] 0.6429 ns
    FAIL  clocks       slew/func/tt_025C_1v80: 161.87 ps (at most 150), u_settings_read.capture_valid_reg/CLK;
                       2 of 1347 pins over
    FAIL  drc          rule/npc.2: 1 at (959.64, 1282.72) in xc_core
    FAIL  record       exceptions: 36, recorded as 32; setup_slack_ns: 0.056645, recorded as 0.43839

The crossings check passed (12 of 12) with the core side's wait. The far
register buffers left the spine slew over the limit and changed the routing
enough to defeat the repair stage, so they were taken out again (commit
2e1296c). The npc.2 marker came back in run 27 without them, so it is not
theirs.

Run 27
------

The top from its tree step on run 26's placement, with the tree step of runs
24 and 25 (commit 2e1296c), ``make final-core THREADS=6`` in a copy of run
26's build folder, then ``signoff run signoff/xc_core.toml -j 6``. Before
the repair stage the top had setup -0.023 ns at the slow corner, 178 slew
pins and 8 antenna nets; the repair stage was accepted and left 4 slew pins
and no antenna net. The sign-off failed five checks:

::

    FAIL  electrical   slew/func/ss_100C_1v60: 4 pins over; worst _11628_/B2 0.544 ns (at most 0.5),
                       u_slice1/counter_data[9] 0.544 ns
    FAIL  slack        setup/func/ss_100C_1v60: -0.021302 ns, rst_n to u_core_reset_sync.first_reg/D;
                       1 of 5409 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 167.63 ps (at most 150), u_settings_read.slot[3]_reg/CLK;
                       7 of 1347 pins over
    FAIL  drc          rule/npc.2: 1 at (959.64, 1282.72) in xc_core
    FAIL  record       setup_slack_ns: -0.021302, recorded as 0.43839

Antenna, crossings (12 of 12), bench (16 of 16), gatesim (24 of 24), LVS,
IR drop and mutants passed; hold +0.098 ns at the fast corner, power
171.74 mW (an estimate). ``make signoff``'s own scripts were not run on run
27. On run 26's databases, at the same RTL, the four-state reset simulation,
the reset split run, the multicycle proof and the scan shift through 4 and 20
chains passed, and ``make check-core-routed`` failed on the tree layers
(``clk_branch_engine_0_out`` 670.29 um below met4); views, flat timing and the
idle power ratio were not run.

Trials of run 28
----------------

The machine was replaced before run 28, so no earlier build was at hand.
While the partition was rebuilt, the top was tried in a build folder of its
own, on the partition's placement views and on timing views written from the
partition's tree step with placement parasitics (latency 1.982 ns slow, 0.805
ns fast, against 2.197 and 0.838 ns for the routed partition of run 24), and
on pin antenna areas from the partition's placed DEF. Those views are not the
routed partition's, so the trials judge the top's own closure and no
sign-off figure.

The causes found in run 27's layout and the trials:

- The ``rst_n`` bound of 12.86 ns starts from the pin's 6.4 ns input budget
  after the mean clock arrival at the reference register (about 4.7 ns at
  the slow corner), so the wire from the pin to
  ``u_core_reset_sync.first_reg/D`` has about 1.7 ns. On a placement with
  run 27's flow, the placer put both stages beside the spine at x = 537 um,
  for the fan-out of the synchronised reset, 540 um across slices 0 and 1
  from the pin.
- The tree builder clustered only the engine's 892 registers; each region's
  H-tree stops at up to 15 registers a leaf net wherever they lie. On the
  trial's tree step one spine leaf net ran 640 um
  (``clknet_2_1_0_clk_drive_spine_out``, 7 registers, from x = 1,003 to
  1,602 um), and three more ran 312 to 375 um.
- The global-route stage legalised without the ``conb_1`` padding. The npc.2
  marker of runs 26 and 27 was not traced to its cells, since neither
  layout was at hand.

Trial 28a (commit 2d24458): both synchroniser stages and the ``rst_n`` input
buffer beside the pin, each leaf net whose pins span more than 300 um split
into groups of at most 100 by 100 um behind a ``clkbuf_8`` (four nets, 11
groups), and the padding in the global-route stage. Routed and repaired, with
extraction by the kit's rules: ``rst_n`` bound +0.99 ns at the slow corner,
worst clock-pin slew 108.5 ps at the typical corner. But the strip's tree
could only be reached from a tap in the west channel, 508 um from its two
registers, and its drive net ``clk_drive_strip_out`` crossed slices 0 and 1
with 13 antenna diodes and 0.60 ns of slew at the slow corner. Three
``o21ai_4`` in the west channel kept 0.51 to 0.57 ns through five repair
rounds, each driving about 0.045 pF into one buffer 120 um away, which
repair does not see on its estimate and the halfway repeater (from 300 um of
wire) did not take.

Trial 28b (commit 49c3b81): the stages at the north end of the west strip,
whose tap the tree step finds in the north band 110 um away as in runs 22
and 24, with the input buffer still at the pin, and the halfway repeater from
100 um of wire. After the repair stage (four rounds, 36, 4, 1 and 0 nets):
setup +0.354 ns at the slow corner, hold +0.169 ns at the fast corner, no
slew, capacitance or antenna item and no router marker in the stage's own
report; ``rst_n`` bound +0.82 ns and ``u_ready_sync`` clear +0.58 ns at the
slow corner, worst clock-pin slew 107.4 ps at the typical corner, on the
trial views.

Run 28
------

Partition: ``make final-slice THREADS=8`` from a clean clone at commit
4b79aa3, whose partition inputs are those of release 1.1, on a machine
shared with the two trials and ``make ci``: 5 h 21 min from synthesis to GDS
and views (the log's first and last lines). Its antenna rounds repaired 359,
67, 10 and 3 nets with 527, 109, 14 and 8 diodes; runs 24 and 25 ended after
the third round. ``signoff run signoff/xc_slice.toml -j 4`` then gave SIGNOFF
PASS (29 checks) in 21 min, with a record check of 17 of 17 figures equal to
release 1.1's: setup +1.562 ns, hold +0.098 ns, 200,734 um2 of cells, 24.29
mW. The fourth round changed no recorded figure.

Top, in the same build folder: ``make place-core THREADS=8`` at commit
49c3b81, then ``make final-core THREADS=8`` from the tree step at commit
ff0e633, whose flow is that of 49c3b81: 63 min to GDS. Global routing after
its repair: setup +0.292 ns, hold +0.190 ns, total overflow 34 in the final
congestion report. Detailed routing ended with 0 violations. The repair stage
after routing took four rounds (35, 1, 0 and 0 nets over a limit; 6, 7, 2
and 0 gates over the antenna ratio) and ended at setup +0.361 ns, hold
+0.166 ns.

``signoff run signoff/xc_core.toml -j 8 --record`` on that top passed every
check but the pending rows of the earlier runs: clocks (worst clock-pin slew
100.32 ps at the typical corner, 0 of 1,347 over), slack, electrical (0 pins
over; worst slew 0.424 ns at an SRAM address pin at the slow corner) and
antenna all passed, so their rows had nothing left to hold. The drc check
still found the npc.2 marker at (959.64, 1282.72). It lies between an
``o21ai_1`` and an ``and2_0`` that abut in a row: each cell's npc rises above
the shared strip beside the boundary, 0.16 um apart, which the kit's deck
counts as a spacing between two cells' shapes. The kit's rule asks for such
npc to be merged, and the kit's Magic technology bridges npc gaps of 0.27 um
when it writes GDS; the DEF stream took each cell's npc as drawn. Commit
2095fd8 makes ``flow/merge_gds.py`` fill each npc gap under 0.27 um that the
npc of two or more cell instances bound, outside the SRAMs and partitions: one
bridge on this top, at the marker, and none on the partition, whose stream
compares equal to the one before. ``signoff run --only drc`` on the new GDS
found no marker (31 min, the partition checked inside).

The record run wrote the top's figures to ``runs/signoff.csv``: setup +0.361
ns (an SRAM read, an estimate), hold +0.166 ns, 188,417 um2 of cells,
1,606,900 um of wire, 172.06 mW (an estimate), 36 exceptions and 584
excepted endpoints. The ``rst_n`` bound to ``u_core_reset_sync.first_reg/D``
has +0.653 ns at the slow corner (shift mode), and the recovery check from
``rst_n`` to ``u_apb_port.u_ready_sync.first_reg/RESET_B`` +0.437 ns. IR drop
is 0.491% (8.85 mV) on VDD, an estimate, as the SRAMs' power is.

With the pending rows removed and the record renewed (commit ad06e39),
``signoff run --release`` ran at that commit on run 28's databases:
``signoff/xc_slice.toml -j 4`` in 21 min and ``signoff/xc_core.toml -j 12``
in 25 min, the top after the partition, since the top's LVS takes the
partition as clean only from a passing sign-off of its current GDS (a first
top run beside the partition's stopped on that, and was run again). The
verdict lines::

    SIGNOFF PASS xc_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  lvs          12 of 12 items passed, 934 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xc_core: 31 passed; not applicable: frozen, rebuilt, faults

``make views`` then copied the new GDS of both levels into the views; the
other views, and their SDC comparison of the first views run (24 figures of
both levels within 0.001 ps), had no changed input and were not redone.

The project's own scripts ran one by one on run 28's final databases, the
steps of ``make signoff`` after the two sign-offs, on 4 threads: the reset
simulation, the reset split run, the multicycle proof, the partition's and the
top's scan shift (every chain), the views, flat timing and the idle power
ratio all passed, each with its damaged case failing as it must.
``make check-core-routed`` fails as in release 1.1: 7 of 45 h-tree nets run
more than 15 um a pin below met4, up to 609.86 um (``clk_branch_engine_0_out``).
Flat timing, both modes: setup +0.361 ns (func, an SRAM read, an estimate)
and +0.437 ns (shift) at the slow corner, hold +0.100 ns at the fast corner;
tap spread 104 ps slow (``clk_tap_south`` 2.662 to ``u_slice1`` and
``clk_tap_strip`` 2.766 ns) and 53 ps fast; insertion delay 5.181 ns slow and
1.914 ns fast; flat skew 0.540 ns slow and 0.214 ns fast (estimates, set by an
SRAM clock pin); hold buffers 0.42% of the top's cell area and 1.56% of the
partition's. Idle power ratio 5.96% after a commit and 5.97% after a reset.

Open
----

- ``htree_layers`` (H3) and the tap spread's cause (H4), as in release 1.1.
- The bench's placed accesses round ``$realtime`` to whole nanoseconds in
  ``place_take`` and ``run_edges`` (their 4 ns margin covers it), and
  ``pclk_stop`` tries a map write with all strobes at the nominal 40 ns only.
- ``make signoff`` as one target was not run on run 28: its steps were run
  one by one, the partition's sign-off beside the top's back end.
- ``make ci`` passed from a clean clone with an empty ``HOME`` at commit
  49c3b81 on 4 threads in 22 min 53 s, beside the partition's route, and at
  commit 2eb5b54 (release 1.2's documents) in 31 min 35 s.
