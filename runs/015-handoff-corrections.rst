Hand-off corrections of release 1.0, run 23
===========================================

A read of release 1.0 (run 22) as an integrator would read it found eleven
faults, rows H1 to H11 of the review table: view SDCs that needed the
sign-off's install, a top abstract without antenna data, tree wires on met3,
an untraced and thin tap spread, a repair stage that could give slack away,
partition hold budgets resting on a false reason, a scan enable that no level
timed, SRAM derates that were not derived, outlines derived again at every
build, tables of the integration notes that no script wrote, and a stitched
release run. This record gives the causes, the changes and the trials.

Causes and changes
------------------

View SDCs (H1). Every committed SDC sources the sign-off's ``sdc.tcl`` and
picks its reference register with ``at_mean_arrival`` when it is read, from
whatever design is loaded, and the views were copies of them. ``make views``
now writes one SDC for each level, mode and corner (``flow/views_sdc.tcl``):
the committed text with its comments, each port budget resolved against the
reference pin that the final database gives at that corner, as the sign-off's
session of that corner picks it. ``flow/views_sdc_check.tcl`` refuses any
command that is not standard SDC and times the final database with the view
SDC, without the sign-off's procedures, against the committed SDC read the
sign-off's way: the two agree within 1 ps at every level, mode and corner.
Flat timing reads the top's view SDC of its mode and corner.

Top abstract (H2). ``flow/core_pin_antenna.py`` adds up the gate and diode
area on each port net of the routed top, with a partition's own area from
``xc_slice_pin_antenna.txt`` where a port feeds a partition pin, and writes
them into the top's abstract. Three ports (``apb_paddr[1:0]`` and
``apb_penable``) reach no cell after synthesis and are listed as such; any
other port that reaches no gate stops the step, as a case shows.

Tree wires below met4 (H3). The route stage's antenna round reroutes every
net globally before its second detailed route, and its guides replace those
of the tree step, so in run 22 the first wires of four region branches ran
81 to 584 um on met3 along the global router's routes. Three attempts were
judged on run 22's partition:

- met4 and met5 as the clock layers of global routing, which bind every
  clock net that drives no register: global routing spent over ten minutes
  in congestion iterations and was stopped;
- twice the spacing on met4 and met5 for the tree's nets: the global router
  dropped the rule from 24 nets to relieve congestion, slice 0, 2 and 3's
  first wires among them, which would make the mirror images differ more;
- the tree's guides, now in ``flow/htree_guides.tcl``, laid again after the
  antenna round and before the repair stage's detailed route, with a first
  leg for each leaf of a far branch's split net: the met3 stayed (up to
  555 um), and the cause showed in the layout, the met5 straps 13.6 um apart
  leave three tracks between them, and three or four tree wires shared each
  branch row, with some taps on a strap's edge.

The fourth change keeps the guides and gives each region branch a lane of its
own in the root channel, one strap gap further in for each branch already on
that row and side, with its corners and tap in the middle of a gap.

Repair stage (H5). ``flow/xc_core_eco.tcl`` refuses its result when a wire of
the h-tree or of a far branch moved (the nets of ``flow/clock_tree_nets.tcl``,
from the trunk to the eleven taps and the far branches; the region trees
below the taps may move) or when a positive worst slack at either corner fell
by more than 20 ps, twice what run 22's three rounds took, and writes why in
``reports/7_eco_refused.txt``. The routed database then goes on in its place.
Two cases in ``check-eco-cases`` must make it refuse: a stub on the second
trunk wire, and 0.1 ns more setup uncertainty.

Partition budgets (H6). ``ingress_data``, ``scan_in`` and ``scan_en`` come
straight from the top's ports, whose minimum delay is 0.0 ns from the top's
mean arrival, and the partition's registers trail that mean: flat timing of
run 22 puts the earliest ingress input 0.120 ns ahead of the partition's
reference register at the fast corner and 0.293 ns at the slow corner. The
register-fed inputs arrive no earlier than 0.061 ns after it at the fast
corner (``counter_clear``). The budgets are now -0.15 ns for the port-fed
inputs and 0.0 ns for the others and for every output. A first trial with
-0.35 ns, true at both corners, put two ``dlygate4sd3_1`` on every ingress
input: global routing of the partition overflowed by 904 in its southern
band and setup fell to +0.351 ns at the clock tree stage, so the budget
takes the fast corner's lag, where hold is closed, and flat timing checks the
slow corner.

Scan enable (H7). The flat shift-mode path of +0.503 ns was ``scan_en`` to
``u_slice2/g_stage[9].g_skew.skew_q[0][133]_reg/SCE``, a slow net and not a
half-cycle check: 7.3 ns through 17 slew buffers in the top and 21 ns through
62 in the partition, strung one after another by slew repair. Both levels
now split the scan enable by location before repair (``flow/enable_tree.tcl``),
two cuts a level across the longer side, a ``buf_8`` for each group of at most
24 loads and a ``buf_12`` for each four groups, with the root beside the
driver: 341 buffers over the partition's 5,024 loads and 85 over the top's
1,343. The partition's shift mode no longer holds ``scan_en``: it times it
with 28 ns, the 20 ns port budget and 8 ns for the top's share, and repairs
setup as well as hold.

SRAM derates (H8). ``flow/sram_derates.py`` reads the kit's three Liberty
files of the standard cells and compares, at the slews and loads of run 22's
worst SRAM paths, the slow and fast delays of the 38 stages that launch,
drive and capture those paths with their typical ones. The late derates take
the largest slow ratio and the early ones the smallest fast ratio, the delay
derates with the cells' own 5%: 2.73 and 0.42 on delay arcs, 2.41 and 0.52 on
check arcs. The sign-off refuses an early check derate below 1 ("the derate
helps, by 48%"), although the SRAMs' hold margin of -0.056 ns is negative and
0.52 makes it stricter, so the SDC keeps 1.0 there and gives the SRAM clock
pins a hold uncertainty of 0.08 ns, the clock's 0.05 ns and the 0.027 ns that
the derived derate would add. ``make derate-check`` holds both top SDCs to the
generator, after a case with a changed derate has failed. On run 22's layout
the sign-off's timing group passes with the new SDC, setup +0.537 ns at the
slow corner on the map's APB read, an estimate.

Outlines (H9). Both floorplan stages take their outline as constants (472
sites by 629 rows for the partition, 5,196 sites by 673 rows for the top),
which give run 22's floorplan databases byte for byte, report the utilization
and stop more than one point off 48% and 44%. ``check-core`` fails on a power
feed point of ``signoff/xc_core.toml`` that lies off the core ring.

Figures without a generator (H10). Flat timing writes its port-group, clock
latency and shift-mode tables from the views (``tests/flat_timing/tables.py``),
and the integration notes quote them. The reset bounds end at the
synchronisers' pins, so no bound ends at an antenna diode, and the flat check
gives the worst path from one register to another at each mode and corner.

Tap spread (H4). Run 22's slow-corner arrivals, traced pin by pin on the
extracted top with flat timing: the four partition branches share the trunk,
the root and their gate to 1.78 ns, then differ.

================================ ========== ========== ========== ==========
Stage (slow corner, ns)          slice 0    slice 1    slice 2    slice 3
================================ ========== ========== ========== ==========
gate output                      1.777      1.780      1.776      1.779
first clkbuf_16 and its wire     0.569      0.577      0.520      0.532
second clkbuf_16 to the pin      0.449      0.472      0.413      0.424
arrival at the partition         2.795      2.829      2.709      2.735
================================ ========== ========== ========== ==========

Both wires of a branch have the same length and layers in all four (first
1,080 to 1,120 um on met4 and met5, second about 400 um), the same cells, one
diode at each load and the same partition pin, so the difference is in the
wires' surroundings. Extracted, slice 1's first wire carries 0.248 pF against
slice 2's 0.204 pF (37 um of met1 and met3 at its ends and 16 vias against 8)
and its second 0.076 pF against 0.052 pF, 0.044 pF of it coupling to three
long met4 signal nets (``net7970``, ``net7949``, ``net8334``, 550 to 900 um
each) that run down the west channel beside its 249 um of met4; slice 2's
second wire couples 0.002 pF. The west side (slices 0 and 1) is later at
both corners for the same reason: 120 ps between the mirror images at the
slow corner, 50 ps at the fast corner.

The two fixes tried at the cause were twice the spacing on met4 and met5 for
the tree's nets, which the global router dropped from 24 nets under
congestion, slices 0, 2 and 3's first wires among them, and lanes of their
own for the region branches, under which slice 1's first wire took 105 um of
met1 beside the root and reached 2.861 ns, for a spread of 178 ps. Neither is
kept, so the cause stands. The report stage now lists every tap's arrival at
both corners on extracted parasitics (``reports/7_eco_MODE_taps.txt``).

Runs
----

Every trial ran on 5 to 8 threads in copies of run 22's build folder.

- Partition, run 23p (commit e91127f with -0.15 ns): the clock tree stage
  gave 315 hold buffers (1.57%), func setup +1.832 ns and hold +0.084 ns. The
  first detailed route took 57 passes to two met2 spacing markers at the pins
  of ``ingress_data[70]`` and ``[38]``; the antenna round found 377 nets, and
  the detailed route after its diodes stopped with ``[ERROR DRT-0352] Input
  route guides are congested`` after 2 h 36 min in all. The partition's flow
  is therefore run 22's at this commit, and its budgets and scan enable tree
  wait on a branch of their own.
- Top, run 23 (commit 1d91d2b, with a buffer tree for the top's scan
  enable, on run 22's partition): routing converged to no marker in 8 passes, the antenna round
  left 7 nets for the repair stage, which took its rounds (no tree wire
  moved, slow setup +0.550 to +0.592 ns), and ``make views``, flat timing and
  the tree layer check ran on the result.
- Top, run 23b (the flow of commit d9ef838 and of this commit:
  run 23 without the top's scan enable tree), from its placement in a copy of
  run 23's build folder. Its first repair stage, under the rule that held
  every ``clk_`` net, was refused for 1 um moves of the strip region's driver
  and delay nets and an SRAM leaf, below the taps; with the rule held to the
  tree's own nets the stage took its rounds, and ``make views``, flat timing,
  the idle ratio, the tree layer check and the whole sign-off of both levels
  ran on the result.

========================================= ============ ============ ============
Figure                                    Run 22       Run 23       Run 23b
========================================= ============ ============ ============
Top setup, slow, top alone (ns)           +0.447       +0.592       +0.571
Top hold, fast, top alone (ns)            +0.140       +0.060       +0.118
Clock slew at typical, worst (ps)         117.6        219.4        117.6
Antenna nets                              0            2            0
Slew pins over, slow                      0            3            0
Flat setup, slow, func (ns)               +0.319       +0.592       +0.571
Flat register to register, slow (ns)      +0.734       +0.592       +0.571
Flat hold, fast (ns)                      +0.104       +0.004       +0.062
Tap spread, slow and fast (ps)            133, 64      149, 71      109, 57
Insertion delay, slow (ns)                5.080        5.095        n/r
Flat skew, slow (ns)                      0.478        0.473        n/r
Top hold buffers                          1.78%        0.70%        1.67%
Idle ratio, commit and reset              5.79, 5.80%  5.67, 5.68%  5.77, 5.77%
Tree nets over 15 um a pin below met4     6 of 45      9 of 45      6 of 45
View SDC against committed SDC            n/a          0.000 ps     0.000 ps
========================================= ============ ============ ============

The run 22 column is re-timed at this commit's SDCs where its figures moved:
its flat setup of +0.319 ns was the ``rst_n`` bound at four antenna diodes,
and with the bounds ending at the synchronisers run 22's views give +0.636
ns, with +0.734 ns from one register to another.

The sign-off of run 23 gives SIGNOFF PASS for the partition (28 checks, the
record check not applicable under ``--record``) and SIGNOFF FAIL for the top:
27 checks pass, and clocks, antenna and electrical fail. The scan enable tree
of the top put its 85 buffers at the centres of their groups, and placement
around them left a leaf of the spine region's tree 775 um across
(``u_settings_read.slot[0]_reg`` with ``u_control`` registers at x 806 um)
and two clock nets over the antenna ratio. Run 23b takes the tree out and
passes both: SIGNOFF PASS for the top (30 checks, the record check not
applicable under ``--record``) and for the partition (29 checks).

::

    FAIL  clocks  slew/func/tt_025C_1v80: 219.41 ps (at most 150), u_settings_read.slot[0]_reg/CLK; 8 of 1344 pins over
    FAIL  antenna nets: 2 nets break an antenna rule: clk_leaf_engine_far1_out on met1 at u_engine.word[37]_reg/CLK
          (ratio 473.89, at most 400.00), clknet_0_clk_drive_spine_out on met3 at clkbuf_2_1__f_clk_drive_spine_out/A (ratio 492.75)
    FAIL  electrical slew/func/ss_100C_1v60: 3 pins over; worst ANTENNA_25/DIODE 0.5095 ns (at most 0.5)

Open, and not run
-----------------

- The tree wires on met3 stand in ``signoff/pending`` (``htree_layers``, 6 of
  45 nets in run 23b).
- The tap spread's cause, the west channel's coupling and low metal on slice
  1's wires, stands; run 23b reads 109 ps at the slow corner, within 150 ps.
- The partition's rebuild (H6 and H7) stopped in its antenna round; the
  partition's scan enable is still a string of slew buffers, its budgets take
  the 0.5 ns credit, and the top's scan enable tree is out again.
- Release 1.1, one ``make signoff THREADS=8`` from a clean clone at one
  commit, was not run.
- ``make ci`` passed from a clean clone with an empty ``HOME`` at commit
  d79decc (11 min 36 s, 4 threads), whose flow is this commit's.
