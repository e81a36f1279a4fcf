Top clock tree and routing
==========================

Run 10 built the top's clock tree and routed the top on the routed
partition's views (``flow/xc_core_cts.tcl``, ``flow/xc_core_groute.tcl``,
``flow/xc_core_route.tcl``). The tree is the H-tree of the specification
(Clock tree): two trunk buffers from the west pin, the root and the five root
gates in the spine channel, and two buffers on each partition branch. The
flow's estimate of the tap arrivals, before and after the east channel
buffers were sized down, in ns:

====== ========= ========= ========= ========= ========
Corner slice 0   slice 1   slice 2   slice 3   spread
====== ========= ========= ========= ========= ========
slow   2.505     2.434     2.326     2.387     0.179
slow   2.505     2.434     2.427     2.434     0.078
fast   1.026     0.990     0.983     0.989     0.043
====== ========= ========= ========= ========= ========

The partition's views give a mean tap-to-register latency of 1.253 ns (slow)
and 0.494 ns (fast), measured with an ideal transition at its clock pin. The
top region's registers then arrived 0.105 ns after the partition registers
without delay cells, and the engine region took three ``clkbuf_2`` cells to
come within 0.02 ns. The flat timing script measures the real spread on the
extracted layout.

Placement had left long wires with strings of ``clkbuf_1`` repeaters, about
2 ns a millimetre (26 of them on one engine path). The tree step removes
them (736 cells) and bars ``clkbuf_1`` and ``buf_1``, and repair rebuffers
with stronger cells. After the tree, with placement estimates, func setup
WNS was +0.182 ns (slow) and hold +0.081 ns (fast); the hold buffers are
1.65% of the standard-cell area.

The global router cannot reach a partition's clock pin, which lies on met4
in the middle of the partition's blockage: it routed the tap nets through
met3 under the blockage, and their overflow then stopped every incremental
route (GRT-0232). The tap pins now leave their nets for each global route,
the tap nets get met5 guides of their own, and a diode beside each channel
buffer protects the partition's clock input.

The first global route read setup at -0.776 ns and hold at -0.072 ns. After
repair on the global routes (721 slew violations, 619 cells resized, 335
buffers, 26 hold buffers) and a second global route, setup read -0.038 ns and
hold -0.013 ns. Antenna repair on the global routes put in about 1,900
diodes in five rounds, since the SRAM and partition inputs are given a gate
area of 0.06 um2 that their LEFs lack.

Wires crossing the cut between each inner partition and the spine (review
R8), counted from the global route guides:

============ ========= ==== ==== ==== ==== ==== ===== =====
Cut          Band      met1 met2 met3 met4 met5 li1   total
============ ========= ==== ==== ==== ==== ==== ===== =====
west, x 529  north     128  41   59   12   11   9     260
west, x 529  south     134  53   58   6    5    11    267
east, x 1902 north     96   19   35   2    2    0     154
east, x 1902 south     100  24   42   6    9    0     181
============ ========= ==== ==== ==== ==== ==== ===== =====

The north band at the west cut carries 260 wires in 54.4 um, inside the
220 to 275 that the review expected. Global routing overflowed by 513
edges, almost all in the south band under slice 2 and the north band over
slice 1.

An earlier detailed route of the same stage levelled out at about 300
markers after ten passes, 172 of them met5 spacing and 76 shorts near the
south and north pins of slice 2. They sat at ``probe_p_8`` cells that repair
had used as buffers: the top's scripts had not barred the probe cells, whose
pin lies on met5. The top's placement, tree and routing scripts now bar the
probe and lpflow cells, and the router stops after 14 passes, so that what
is left goes to sign-off.
