Clock wiring, partition closure and quadrant regions
====================================================

The flat timing of run 10b missed tap spread (325 ps), insertion delay
(6.249 ns) and flat skew (1.491 ns) at the slow corner. Its clock paths, read
from the extracted layout, showed three causes.

- The trunk and branch nets were routed on met1 and met2. One trunk net
  carried 0.56 ns of wire delay and a 1.09 ns slew into the next buffer, and
  the taps arrived 1.3 ns later than the tree step's estimate.
- Repair had moved the pclk pin buffer 510 um and the top branch's matching
  cell 470 um from where the tree step put them, which left the pclk port
  with 429 fF.
- The partition's latency file said 1.253 ns, against about 2.0 ns flat,
  because the views script extracted the partition but never read the
  extraction back into the timer. Its timing models had the same fault, and
  so had the top's own reports after routing.

Fixes: every clock net is routed on met3 to met5, the trunk and the branches
from the root to the channels get met5 route guides, the tree's own cells are
held in place (FIRM) once legalised, and both the views script and the top's
report write and read a SPEF. With wires, the partition latency is 1.941 ns
(slow) and 0.792 ns (fast).

The counter read (``counter_partition`` to ``response_data``, -0.328 ns in
run 10b) crosses the die twice. The select is held for six edges before the
capture, so the path now has two cycles, backed by a formal proof
(``make multicycle-proof``) that fails on a copy whose select moves.

Run 11, partition
-----------------

The partition was routed again from its clock tree database with repair on
the global routes. Global routing ended with 7 overflows (bands 3, 4, 7 and
8), which detailed routing absorbed.

============================== ========== ========== ===========
Step                           Slew viol. Resized    Buffers
============================== ========== ========== ===========
repair, 20% margin             92         92         8
repair, 35% margin, after DPL  231        231        13
============================== ========== ========== ===========

Padding on ``and2_0`` (as on ``conb_1``) removed the last npc.2 marker.
Detailed routing went from 19,260 markers after the first pass to 0, and
three rounds of diodes (584, 102 and 21) took the antenna nets from 349 to
58, 9 and 0. The partition stage took 103 min on 8 threads, against 130 min
for routing alone in run 9.

Whole sign-off of run 11 (14 min, 4 cores) first gave SIGNOFF FAIL because
the pending rows for antenna and drc no longer matched a failure. With those
rows gone, a second whole run gave SIGNOFF OPEN with 26 checks passed. Electrical stays open with
27 pins over the slew limit (worst 1.672 ns at ``_3177_/A0``) and 4 over the
capacitance limit, down from 569 and 101. Setup +1.851 ns, hold +0.080 ns,
24.1 mW.

::

    FAIL  antenna      1 of 2 items passed, 33 s
            fail pending/*: nothing fails under the pending row xc_slice:antenna: remove the row
    OPEN  electrical   9 of 13 items passed, 335 s
            fail slew/func/ss_100C_1v60: 27 pins over; worst _3177_/A0 1.672 ns (at most 1.5)

The repair stage on the routed database (``make eco-slice``) was tried on
the run 9 database and is still not in the chain. Its first pass stopped on
DRT-1010 because it extracted the layout in the same session, which rewrites
the top-edge port wires into shapes the router reads as diagonal; it now
reads the routed SPEF instead. The next pass left 23,809 markers because the
incremental global route, without ``-allow_congestion``, ripped up about
1,990 unchanged nets of the over-full column. With that flag, 159 resized
cells and 522 rerouted nets went from 6,337 markers to 0 in 28 min on 4
threads, and one round of diodes then took the 29 new antenna nets to 0 in
23 min. Slew on the old SPEF went from 255 pins to 0, but a fresh extraction
still found 104, most of them new on the rerouted ``rank_q`` nets, so the
stage needs a second repair on re-extracted wires before it can close the
partition's electrical item.

Run 12, top development run
---------------------------

Run 12 took the top from placement to detailed routing on the run 9
partition, with views rewritten with wires (latency 1.940/0.790 ns). Flat
timing on its routed database, against run 10b:

======================== =========== ===========
Figure (slow corner)     Run 10b     Run 12
======================== =========== ===========
tap arrivals (ns)        3.75-4.08   2.28-2.39
tap spread (ps)          325         109
insertion delay (ns)     6.249       5.430
partition registers (ns) 5.78-6.25   4.27-4.56
top registers (ns)       4.76-5.79   4.35-5.43
flat skew (ns)           1.491       1.157
setup WNS (ns)           -0.247      +0.049
hold WNS, fast (ns)      +0.049      -0.109
======================== =========== ===========

The top registers' own spread (0.93 ns in the ungated region, whose one tree
spanned the die with level-two nets of 0.5 to 0.7 pF) was now the whole
skew. Wider buffer spacing in the tree builder moved that region 1.5 ns later
in the estimate, and neither wire repair nor smaller clusters narrowed it, so
the ungated registers are now built as four regions, one for each quadrant
around the root, each behind its own matching cell. The delay cells that
bring a region to the partition latency now sit ahead of its tap: behind
it, one ``clkbuf_2`` drove the region's root wire and moved it by 1 ns. The
region means had also left out every bus register, whose database names
escape their brackets.

The hold miss of run 12 is a scan stitch into ``u_settings_read.capture[31]``
between the engine and top regions. The hold margin of the repair on the
global routes is now 0.2 ns. Run 12 left 73 antenna nets after diodes on the
global routes with a 50% margin, so one round now follows detailed routing,
with the partitions' clock pins lifted out of its global route (run 12a hit
GRT-0232 there).

Run 13, top
-----------

Run 13 built the top from placement on the run 11 partition, with the
quadrant regions, the full-outline partition abstract (obstructions over the
whole outline on met1 to met4) and the counter read multicycle path. Repair
on the global routes fixed 709 slew violations (321 buffers) and added 105
hold buffers; setup read +0.115 ns and hold +0.196 ns there. Detailed routing
went from 12,788 markers to 0, the round of diodes after it took the antenna
nets from 76 to 11, and the router ended at 0 again. The stage took 61 min on
4 threads.

Flat timing of run 13 (``make flat-timing`` on its final database):

======================== =========== ===========
Figure                   slow        fast
======================== =========== ===========
tap spread (ps)          87          37
insertion delay (ns)     4.526       1.951
flat skew (ns)           0.729       0.486
top registers (ns)       3.80-4.53   1.47-1.95
partition registers (ns) 4.20-4.49   1.64-1.76
setup WNS func (ns)      -0.049      +3.758
hold WNS func (ns)       +0.433      +0.092
setup WNS shift (ns)     +0.751      +4.613
======================== =========== ===========

Every clock target of the specification is met at both corners. The one
miss is func setup on ``scan_out[11]``, from the last register of chain 3 of
slice 2 across the die to its port, which the func SDC holds to the egress
budget of 6.4 ns. Hold buffers are 1.90% of the top's cell area. On the same
final databases the idle power ratio is 5.63% after a commit and 5.64% after
a reset (``make idle-power`` with the flat timing's SPEF), and the top scan
shift passes all 20 chains (``make scan-sim-top``); both fail on their bad
cases as before.

Whole sign-off of run 13 (17 min, 4 cores): SIGNOFF FAIL only because the
pending row for drc no longer matched a failure (the full-outline abstract
cleared the m4.2, m1.2 and m2.2 markers at the partition edges). 23 checks
pass, LVS of the top's own wiring among them. Open items:

::

    OPEN  antenna      0 of 1 items passed, 41 s
            fail nets: 11 nets break an antenna rule: net986 on met2 at u_slice1/ingress_data[203] (ratio 480.26, at most 400.00), ...
    OPEN  electrical   13 of 19 items passed, 128 s
            fail slew/func/ss_100C_1v60: 658 pins over; worst u_core_reset_sync.q_reg/CLK 1.479 ns (at most 0.5), ...
    OPEN  slack        47 of 48 items passed, 128 s
            fail output_setup/func/ss_100C_1v60: -0.22478 ns (at least 0), u_slice2/scan_out[3] to scan_out[11]; ...
    OPEN  clocks       14 of 16 items passed, 243 s
            fail slew/func/tt_025C_1v80: 979.63 ps (at most 150), u_core_reset_sync.q_reg/CLK; 142 of 1344 pins over
    OPEN  lvs          12 of 13 items passed, 466 s
            error inside/xc_slice: nothing shows that this macro is clean: ...

Power is 171.2 mW at the workload, with the SRAMs at 8 mW each (an
estimate).

Run 14, top
-----------

Run 14 split two more groups out of the trees that crossed partitions: the
registers in the strip west of slice 0 became a fifth top region with its
own tap there, and ``pclk`` got one tap for the APB registers in the west
strip and one for those in the west channel. The root's net to the west
strip tap and the pclk feed to the west channel get met5 guides. The
matching cells became ``clkbuf_8`` to drive the wire to each region's tree,
and the setup margin of the repair on the global routes went to 0.3 ns.

The tree builder skipped every tap net whose driver was a clock buffer::

    [WARNING CTS-0105] Net "clk_top_match0_07819" already has clock buffer clk_top_match0_07820. Skipping...
    [INFO CTS-0008] TritonCTS found 1 clock nets.

so only the engine got a tree, and the quadrant taps drove up to 145
registers each, with clock slews up to 2.4 ns. Setup after routing read
+0.062 ns and hold +0.122 ns, and the router ended at 0 markers with 15
antenna nets, but the run is not usable. The taps are now ``buf_8``.

Run 15, top
-----------

Run 15 is run 14 with ``buf_8`` taps, on 8 threads (38 min). All eight
region nets got trees. The root's longer net, which now also feeds the west
strip region, moved every tap about 0.45 ns later. Repair on the global
routes read -0.391 ns on the path from ``rst_n`` into the reset synchroniser,
which passes with +1.14 ns after routing. Detailed routing went from 14,183
markers to 0, and the round of diodes after it took the antenna nets from 81
to 14, with the router back at 0.

================================ =========== ===========
Figure                           Run 13      Run 15
================================ =========== ===========
tap spread slow/fast (ps)        87/37       132/56
insertion delay slow/fast (ns)   4.526/1.951 5.067/1.989
flat skew slow/fast (ns)         0.729/0.486 0.683/0.311
flat setup func slow (ns)        -0.049      -0.028
flat hold fast (ns)              +0.092      +0.095
sign-off setup, scan_out[11]     -0.225      -0.113
clock pins over 150 ps at tt     142         144
worst clock pin slew at tt (ps)  980         332
pins over 0.5 ns slew, slow      658         911
pins over 0.5 ns slew, tt/ff     35/2        1/1
antenna nets                     11          14
hold buffers (% of cell area)    1.90        1.93
================================ =========== ===========

The west strip region and the two pclk trees removed the clock slews of
about 1 ns, and every clock target still passes. The worst clock pin is now
``u_engine.word[53]_reg`` at 332 ps. The slow corner's slew count grew, with
``wire8563/A`` worst at 1.848 ns, and is left for the next run. The
committed flow is run 15's.

The top scan shift passes all 20 chains on run 15's final databases
(``make scan-sim-top``), and the crossed case fails on chain 9 as before.
The idle power ratio is 5.69% after a commit and 5.70% after a reset.

Whole sign-off of run 15 (15 min, 6 cores): 25 checks pass, drc and LVS
among them. LVS now passes whole, since the partition's own run (run 11,
SIGNOFF OPEN) passed its LVS; the pending row for it is gone. Open: antenna
(14 nets), slack (-0.113 ns on ``scan_out[11]``), clocks (144 pins), electrical
(911 pins at the slow corner) and levels (the partition is OPEN). Setup
-0.113 ns, hold +0.107 ns, 171.3 mW at the workload (SRAMs at 8 mW each, an
estimate).

::

    PASS  drc          3 of 3 items passed, 836 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL xc_core (not signed off): 25 passed; failed: lvs; open: antenna, slack, clocks, electrical, levels

With the LVS row gone, a second whole run (14 min, 8 cores, ``--record``) gave::

    SIGNOFF OPEN xc_core (not signed off): 25 passed; open: antenna, slack, clocks, electrical, levels
