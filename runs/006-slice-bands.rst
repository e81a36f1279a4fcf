Partition stage bands
=====================

Run 7 showed that placement spread every stage over the whole column, so the
vertical layers overflowed in the middle of the partition. Global placement
now puts each stage in a band of the column (``flow/xc_slice_bands.tcl``).
Registers are assigned by name, and each logic cell takes the band of the
register that drives it, walking the bands from north to south so that a
stage's multiplexers join their skew registers. Nets of more than 64 loads
(reset, scan enable) are not followed. The groups are removed after global
placement, since repair and clock buffers join no group, and legalisation
then moves cells by at most 14.8 um (2.2 um on average).

A band's height is its cell area over the 217 um width at a target density,
all scaled by 1.03 to fill the column. The stages that shuffle lanes across
the width (3 to 7) get 44%, stages 1, 2, 8 and 9 get 50%, the checks band
54% and the ingress and align band 56%.

================ ======================= =========== ===========
Band             y from core south (um)  Cells (um2) Density
================ ======================= =========== ===========
ingress, align   0 to 308                36,259      54.2%
stage 1          308 to 380              7,567       48.4%
stage 2          380 to 489              11,428      48.3%
stage 3          489 to 617              11,881      42.8%
stage 4          617 to 751              12,407      42.6%
stage 5          751 to 889              12,775      42.6%
stage 6          889 to 1,002            10,479      42.7%
stage 7          1,002 to 1,134          12,197      42.6%
stage 8          1,134 to 1,262          13,518      48.6%
checks, counters 1,262 to 1,532          30,679      52.3%
stage 9, egress  1,532 to 1,710.88       18,914      48.7%
================ ======================= =========== ===========

Global routing of the same tree stage, before (run 7) and after:

======= ============== ============== ============= =============
Layer   Usage before   Overflow       Usage after   Overflow
======= ============== ============== ============= =============
met1    53.9%          31             43.0%         0
met2    90.0%          1,639          70.1%         0
met3    29.8%          36             13.6%         0
met4    80.7%          355            51.3%         0
total   68.7%          2,061          49.7%         0
======= ============== ============== ============= =============

Global-route wire length fell from 1,673,422 um to 1,219,754 um. After the
clock tree, func setup WNS is +1.975 ns (was +1.381) and hold +0.098 ns at
the fast corner; shift hold is +0.082 ns. Skew at the slow corner fell from
0.48 to 0.39 ns. Hold buffers rose from 105 to 364 (1.85% of cell area),
because registers now sit beside their pins and the scan chains are
shorter. Cell area after repair is 191,281 um2 (51%).

These figures come from a development build of the committed scripts. The
project build was then rebuilt from them: the partition placed at +2.89 ns
setup (slow) and +0.17 ns hold (fast) in functional mode, and the top,
placed on the new partition views, at +0.252 ns setup and +0.010 ns hold.
The floorplan and scan checks, the scan shift simulation and the top's early
sign-off passed on that build.

Detailed routing of the banded development build converged where run 7 did
not. The router's markers after each pass were:

::

   17,809  10,123  9,397  2,069  724  484  372  238  182  144

against 37,541, 23,018 and 20,929 for the first three passes of run 7. The
run was still going at ten passes when this record was written, so it has no
final marker count, antenna result or extracted timing yet.

