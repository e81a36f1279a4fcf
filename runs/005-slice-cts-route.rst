Partition clock tree and first routing
======================================

The placed partition (run 5) was taken through the clock tree and global
routing with the scripts ``flow/xc_slice_cts.tcl``, ``xc_slice_cts_shift.tcl``
and ``xc_slice_route.tcl``. The tree is built from the met4 clock pin at the
partition's centre.

================================ =================================
Item                             Value
================================ =================================
tree buffers                     321 clkbuf_16
sinks                            5,024
insertion delay, slow (rise)     1.85 to 2.34 ns, mean 2.11 ns
skew, slow                       0.48 ns
insertion delay, fast (rise)     0.74 to 0.95 ns
hold buffers                     105, 1,051 um2 (0.52% of cells)
================================ =================================

After the tree, with the functional and shift constraints read again:

======= ============ =========== ============ ===========
Mode    Setup slow   Hold slow   Setup fast   Hold fast
======= ============ =========== ============ ===========
func    +1.381       +0.499      +3.162       +0.081
shift   +26.521      +0.292      +28.302      +0.079
======= ============ =========== ============ ===========

Global routing on met1 to met4 finished with 2,061 overflows:

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   met1       63545    34258      53.91%   1 /  0 /   31
   met2      107168    96438      89.99%   0 / 14 / 1639
   met3       51192    15252      29.79%   2 /  0 /   36
   met4       53568    43252      80.74%   0 /  6 /  355

The overflow lies in two bands of the column, 855 to 1,198 um from the south
edge (1,337 and 724), and every other band is clear. The vertical layers are
nearly full while met3 is at 30%. The lanes run across the 217 um width, but
every stage passes all 288 lanes north to the next stage, so each horizontal
cut carries at least 288 vertical wires, and the middle stages also shuffle
lanes across the whole width (review finding R6). A column 217 um wide has
about 470 met2 and 235 met4 tracks, less the met4 straps.

Detailed routing started from this result and was not converging: 37,541
violations after the first pass, then 23,018 and 20,929 after the next two
optimisation passes, at about 10 minutes a pass.

The placement shows why. The stages are not stacked from south to north:
the ingress, align and stage registers each spread over the whole column
(the ingress registers from 65 um to 1,607 um), although their pins are all
on the south edge. The port nets alone take about 350,000 um of the roughly
920,000 um of vertical wire (egress 161,000, ingress 112,000), against about
1.16 million um of vertical tracks. The fix is in placement: a region for
each stage band, sized from its cut count as the review asked, with the port
registers beside their pins. Derating met2 or met4 in global routing would
only make it worse.

Antenna repair after global routing found 667 violations and then stopped
with GRT-0232 while rerouting through the overflow, so the route script
repairs antennas after detailed routing. A development copy routed with two
detailed passes (23,018 markers, 560 antenna nets) reached GDS, and the
sign-off's layout and timing groups on it gave setup +0.694 ns and hold
+0.045 ns with extracted parasitics, clock skew 0.46 ns and port skew
0.23 ns, with routing, antenna and electrical failing (658 slew and 199
capacitance pins, 181 ports without a buffer). That copy is not the
project's database, and drc and lvs were not run on it.
