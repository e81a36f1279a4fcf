Runs
====

Each row is one run of the flow from the committed scripts. WNS and TNS are
setup at the slow corner (ss_100C_1v60) in functional mode, hold is the worst
hold slack at the fast corner (ff_n40C_1v95), all in ns with ideal clocks and
estimated parasitics until a clock tree is built (run 7 has a propagated
tree). Overflow is global routing's total; the DRC count is the detailed
router's count after its last pass; n/r marks a figure that the run did not
report. The DRC count of a run still going is its last pass's count.

===== ======== ========== ======== ========== ======= ========== ====== ================ ==================================
Run   Level    Stage      WNS      TNS        Hold    Overflow   DRC    Area (um2)       Record
===== ======== ========== ======== ========== ======= ========== ====== ================ ==================================
1     xc_slice synthesis  n/a      n/a        n/a     n/a        n/a    146,663          001-first-synthesis.rst
1     xc_core  synthesis  n/a      n/a        n/a     n/a        n/a    69,145 own       001-first-synthesis.rst
2     xc_slice placement  -2.07    -3049.6    +0.17   n/a        n/a    187,968          002-slice-placement.rst
3     xc_slice placement  +2.51    0.00       +0.17   n/a        n/a    187,968          002-slice-placement.rst
4     xc_core  placement  -2.610   -8.244     -0.100  n/a        n/a    160,859 own      003-top-placement.rst
5     xc_slice placement  +1.40    0.00       +0.17   n/a        n/a    199,889          003-top-placement.rst
5     xc_core  placement  +0.152   0.00       -0.005  n/a        n/a    186,266 own      003-top-placement.rst
6     xc_core  placement  +0.142   0.00       +0.010  n/a        n/a    195,438 own      004-top-scan.rst
7     xc_slice cts        +1.381   0.00       +0.081  n/a        n/a    203,058          005-slice-cts-route.rst
7     xc_slice groute     n/r      n/r        n/r     2,061      n/a    203,058          005-slice-cts-route.rst
7     xc_slice droute     n/r      n/r        n/r     2,061      20,929 203,058          005-slice-cts-route.rst
8     xc_slice placement  +2.89    0.00       +0.17   n/a        n/a    191,281          006-slice-bands.rst
8     xc_slice cts        +1.975   0.00       +0.098  n/a        n/a    191,281          006-slice-bands.rst
8     xc_slice groute     +2.010   0.00       +0.106  0          n/a    191,281          006-slice-bands.rst
8     xc_core  placement  +0.252   0.00       +0.010  n/a        n/a    n/r              006-slice-bands.rst
8     xc_slice droute     n/r      n/r        n/r     0          144    191,281          006-slice-bands.rst
9     xc_slice cts        +1.995   0.00       +0.098  n/a        n/a    203,109          007-partition-routing.rst
9     xc_slice groute     +2.015   0.00       +0.106  0          n/a    203,109          007-partition-routing.rst
9     xc_slice droute     +1.902   0.00       +0.097  0          0      201,402          007-partition-routing.rst
9     xc_slice signoff    +1.853   0.00       +0.074  0          0      201,402          007-partition-routing.rst
10    xc_core  cts        +0.182   0.00       +0.081  n/a        n/a    176,175 own      008-top-tree-routing.rst
10    xc_core  groute     -0.038   n/r        -0.013  513        n/a    n/r              008-top-tree-routing.rst
10a   xc_core  droute     +1.971   0.00       -0.055  513        828    n/r              008-top-tree-routing.rst
10a   xc_core  signoff    -0.395   -1.023     +0.005  513        828    193,548 own      008-top-tree-routing.rst
10b   xc_core  droute     n/r      n/r        n/r     n/r        0      n/r              008-top-tree-routing.rst
11    xc_slice groute     +1.998   0.00       +0.111  7          n/a    n/r              009-clock-and-closure.rst
11    xc_slice droute     n/r      n/r        n/r     7          0      n/r              009-clock-and-closure.rst
11    xc_slice signoff    +1.851   0.00       +0.080  7          0      202,303          009-clock-and-closure.rst
12    xc_core  droute     +0.406   0.00       -0.114  n/r        2      n/r              009-clock-and-closure.rst
12a   xc_core  droute     -0.098   -0.098     +0.055  n/r        0      n/r              009-clock-and-closure.rst
13    xc_core  groute     +0.115   n/r        +0.196  n/r        n/a    n/r              009-clock-and-closure.rst
13    xc_core  droute     -0.115   -0.115     +0.092  n/r        0      n/r              009-clock-and-closure.rst
13    xc_core  signoff    -0.225   -0.225     +0.083  n/r        0      194,463          009-clock-and-closure.rst
14    xc_core  droute     +0.062   0.00       +0.122  n/r        0      n/r              009-clock-and-closure.rst
15    xc_core  groute     -0.391   n/r        +0.193  n/r        n/a    n/r              009-clock-and-closure.rst
15    xc_core  droute     -0.036   -0.036     +0.089  n/r        0      n/r              009-clock-and-closure.rst
15    xc_core  signoff    -0.113   -0.113     +0.107  n/r        0      195,918          009-clock-and-closure.rst
16    xc_slice droute     +1.872   0.00       +0.104  7          0      n/r              010-slew-leaves-clean-rebuild.rst
16    xc_slice signoff    +1.872   0.00       +0.074  7          0      203,810          010-slew-leaves-clean-rebuild.rst
16a   xc_core  groute     +0.149   n/r        +0.187  n/r        n/a    n/r              010-slew-leaves-clean-rebuild.rst
16a   xc_core  droute     -0.386   -0.907     +0.105  n/r        213    n/r              010-slew-leaves-clean-rebuild.rst
16a   xc_core  signoff    -0.386   n/r        +0.108  n/r        213    n/r              010-slew-leaves-clean-rebuild.rst
17    xc_slice signoff    +1.872   0.00       +0.074  7          0      203,808          010-slew-leaves-clean-rebuild.rst
17    xc_core  droute     n/r      n/r        n/r     n/r        0      n/r              010-slew-leaves-clean-rebuild.rst
17    xc_core  signoff    -0.295   -0.785     +0.108  n/r        0      196,654          010-slew-leaves-clean-rebuild.rst
18    xc_core  signoff    -0.202   -0.493     +0.141  n/r        0      197,030          010-slew-leaves-clean-rebuild.rst
19    xc_core  signoff    -0.117   -0.275     +0.168  n/r        0      197,250          010-slew-leaves-clean-rebuild.rst
17e   xc_core  eco        -0.286   -0.743     +0.105  n/r        0      n/r              012-top-repair-stage.rst
17e   xc_core  signoff    -0.289   -0.754     +0.109  n/r        0      n/r              012-top-repair-stage.rst
20a   xc_core  signoff    -6.456   n/r        +0.050  n/r        2      n/r              013-htree-geometry-rebuild.rst
20b   xc_core  groute     -0.152   n/r        +0.195  n/a        n/r    n/r              013-htree-geometry-rebuild.rst
20b   xc_core  droute     n/r      n/r        n/r     n/r        0      n/r              013-htree-geometry-rebuild.rst
20    xc_slice signoff    +1.872   0.00       +0.074  n/r        0      203,808          013-htree-geometry-rebuild.rst
20    xc_core  groute     -0.256   n/r        +0.195  n/a        n/r    n/r              013-htree-geometry-rebuild.rst
20    xc_core  signoff    +0.253   0.00       +0.109  n/r        0      189,800          013-htree-geometry-rebuild.rst
21    xc_core  eco        +0.411   0.00       +0.105  n/r        0      n/r              013-htree-geometry-rebuild.rst
21    xc_core  signoff    +0.411   0.00       +0.107  n/r        0      190,500          013-htree-geometry-rebuild.rst
22a   xc_core  groute     +0.253   n/r        +0.193  n/a        n/r    n/r              014-far-branches-clean-signoff.rst
22a   xc_core  eco        +0.468   0.00       +0.149  n/r        0      n/r              014-far-branches-clean-signoff.rst
22b   xc_core  eco        +0.458   0.00       +0.154  n/r        0      n/r              014-far-branches-clean-signoff.rst
22b   xc_core  signoff    +0.447   0.00       +0.140  n/r        0      190,813          014-far-branches-clean-signoff.rst
22    xc_slice signoff    +1.872   0.00       +0.074  n/r        0      203,808          014-far-branches-clean-signoff.rst
22    xc_core  signoff    +0.447   0.00       +0.140  n/r        0      190,813          014-far-branches-clean-signoff.rst
23p   xc_slice cts        +1.832   0.00       +0.084  n/a        n/a    200,252          015-handoff-corrections.rst
23p   xc_slice droute     n/r      n/r        n/r     2          2      n/r              015-handoff-corrections.rst
23    xc_core  eco        +0.550   0.00       +0.102  n/r        0      n/r              015-handoff-corrections.rst
23    xc_core  signoff    +0.592   0.00       +0.060  n/r        0      190,356          015-handoff-corrections.rst
23b   xc_core  eco        +0.571   0.00       +0.124  n/r        0      n/r              015-handoff-corrections.rst
23b   xc_core  signoff    +0.571   0.00       +0.118  n/r        0      190,846          015-handoff-corrections.rst
23b   xc_slice signoff    +1.872   0.00       +0.074  n/r        0      203,808          015-handoff-corrections.rst
24    xc_slice cts        n/r      n/r        n/r     1          n/a    n/r              016-release-1.1.rst
24    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          016-release-1.1.rst
24    xc_core  signoff    +0.438   0.00       +0.155  n/r        0      188,282          016-release-1.1.rst
25    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          017-release-1.2.rst
25    xc_core  eco        +0.294   0.00       +0.120  n/r        0      n/r              017-release-1.2.rst
25    xc_core  signoff    +0.294   0.00       +0.120  n/r        0      188,145          017-release-1.2.rst
26    xc_core  eco        +0.055   0.00       +0.109  n/r        0      n/r              017-release-1.2.rst
26    xc_core  signoff    +0.057   0.00       +0.109  n/r        1      186,600          017-release-1.2.rst
27    xc_core  eco        -0.023   -0.023     +0.098  n/r        0      n/r              017-release-1.2.rst
27    xc_core  signoff    -0.021   -0.021     +0.098  n/r        1      188,110          017-release-1.2.rst
28a   xc_core  eco        +0.210   0.00       +0.155  n/r        0      n/r              017-release-1.2.rst
28b   xc_core  eco        +0.354   0.00       +0.169  n/r        0      n/r              017-release-1.2.rst
28    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          017-release-1.2.rst
28    xc_core  groute     +0.292   0.00       +0.190  34         n/a    n/r              017-release-1.2.rst
28    xc_core  eco        +0.361   0.00       +0.166  n/r        0      n/r              017-release-1.2.rst
28    xc_core  signoff    +0.361   0.00       +0.166  n/r        0      188,417          017-release-1.2.rst
29a   xc_core  groute     +0.131   0.00       +0.191  0          n/a    n/r              018-release-1.3.rst
29b   xc_core  groute     +0.057   0.00       +0.200  0          n/a    n/r              018-release-1.3.rst
29b   xc_core  eco        +0.654   0.00       +0.190  n/r        0      n/r              018-release-1.3.rst
29    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          018-release-1.3.rst
29    xc_core  groute     -0.303   0.00       +0.193  0          n/a    n/r              018-release-1.3.rst
29    xc_core  eco        +0.662   0.00       +0.158  n/r        0      n/r              018-release-1.3.rst
29    xc_core  signoff    +0.662   0.00       +0.158  n/r        0      186,271          018-release-1.3.rst
30    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          019-antenna-partition-boundary.rst
30a   xc_core  groute     -0.305   0.00       +0.193  n/r        n/a    n/r              019-antenna-partition-boundary.rst
30b   xc_core  groute     +0.110   0.00       +0.199  n/r        n/a    n/r              019-antenna-partition-boundary.rst
30b   xc_core  eco        +0.625   0.00       +0.173  n/r        0      n/r              019-antenna-partition-boundary.rst
31    xc_slice signoff    +1.562   0.00       +0.098  n/r        0      200,734          020-held-tree-wires.rst
31    xc_core  groute     +0.110   0.00       +0.199  n/r        n/a    n/r              020-held-tree-wires.rst
31    xc_core  eco        +0.623   0.00       +0.174  n/r        0      n/r              020-held-tree-wires.rst
31    xc_core  signoff    +0.623   0.00       +0.174  n/r        0      188,029          020-held-tree-wires.rst
===== ======== ========== ======== ========== ======= ========== ====== ================ ==================================

Top areas are its own cells with taps, without the SRAMs and partitions.
Runs 25 to 27 carry the APB bridge corrections on run 25's partition, which
is run 24's; none passes the top's sign-off (failing checks in the record).
Run 26's eco row is the routed top before its refused repair stage, which it
kept.
Run 24 is release 1.1, ``make signoff THREADS=8`` from a clean clone at
commit 8ccd20c; its cts row gives global routing's overflow, its top area is
the sign-off's cell area.
Run 23p is the partition with this commit's budgets and scan enable tree,
whose route stopped in its antenna round, run 23 the top on run 22's
partition with a scan enable tree, whose sign-off row fails three checks,
and run 23b the same without that tree (see their record).
From run 9 on, the routed stages are timed on extracted parasitics, the
sign-off rows are the ``signoff run`` figures (setup at the slow corner,
hold at the fast corner, over both modes), and the global-route rows of the
top are the flow's estimate after repair on the global routes. The top's
droute rows before run 12 were timed without wire parasitics, because the
report script extracted the layout but never read the extraction back.
Runs 12 and 12a are development runs of the top in folders of their own, on
the run 9 partition with views rewritten with wires. Run 16a is a
development run of the top on run 15's placement and run 11's partition
views; its sign-off row is a run of the timing, clock, electrical and
antenna checks alone. Run 17 is ``make signoff`` from a clean clone. Run 18
and run 19 are trials of the top on run 17's placement whose changes were
not kept (drc failed on one npc.2 marker). Run 17e is the repair stage on run
17's routed top; its eco row is the stage's own report on its last
extraction, and its sign-off row a run of the timing, antenna, drc and LVS
checks alone. Runs 20a and 20b are trials of the new tree on run 17's
partition views; run 20a's sign-off row is a run of the timing checks alone.
Rows 28a and 28b are trials of the top on timing views written from the
partition's tree step, from the repair stage's own report; they are no
sign-off. Run 28 is release 1.2: its partition was built from a clean clone,
and its top in the same build folder; the top's signoff row is that of its
record run, and its DRC figure that of the drc check on the GDS of commit
2095fd8.
Rows 29a and 29b are trials of the top on timing views written from the
partition's tree step, from the global-route stage's and the repair stage's
own reports; they are no sign-off. Run 29 is release 1.3: its partition was
built in an empty build folder and its top in the same folder; the top's
groute row is that stage's estimate on global routes, whose worst path is the
``rst_n`` bound, and its signoff row that of the record run after the tap
stage.
Run 30 rebuilt the partition in an empty build folder, and its signoff row
is that of its release run. Rows 30a and 30b are the top's global-route and
repair stages' own reports; the repair stage of 30b refused its result for a
moved tree wire, so run 30's top has no sign-off.
Run 31 rebuilt both levels in an empty build folder. Its groute row is the
global-route stage's estimate, its eco row the repair stage's own report,
and its signoff rows those of the release runs.
Run 20 is the top from a clean clone on run 17's partition, whose inputs it
shares. Run 21 rebuilt the top from its tree step in a copy of run 20's
build folder; its eco row is the repair stage's own report. Runs 22a and 22b
are trials of the top rebuilt from its tree step in copies of run 21's build
folder (22a's sign-off was a run of five checks and has no row), and run 22
is ``make signoff`` from a clean clone, whose top is bit for bit 22b's. From run 16 on, extraction uses the kit's
rules for each corner.
Record 011 adds no row. It holds the hand-off views and the flat timing and
idle power ratio read from them, all on run 17's databases.
Run 4 was placed on the 1.19:1 floorplan with the scan enable free in
functional mode; run 5 is the 1.3:1 floorplan with the scan enable held, and
run 6 adds the top's own scan chains.
