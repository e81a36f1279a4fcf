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
had used as buffers, whose pin lies on met5: the top's scripts had not
barred the probe cells. Run 10a barred ``probe_*`` and stopped the router
after 14 passes (187 markers); a round of antenna diodes after it (134 nets)
took the markers back to 828.

The first whole ``signoff run`` of the top (run 10a, 18 minutes) completed
every check. Lock, size, design, bench, coverage, mutants, equivalence,
gate-level simulation, crossings, constraints, exceptions, SDC, corners,
parasitics, placement and power passed. Open::

    OPEN  grid        fail connected/VDD: 1971 pins and shapes are cut off: wire7258/VPWR, ...
    OPEN  routing     fail shorts: 1925 shorts
    OPEN  lvs         fail macro/xc_slice: 70 faults at the macro's edge: a wire touches its inner met2 at (53.59, 101.83) ...
                      fail opens: 162 opens; fail shorts: 156 shorts
    OPEN  antenna     fail nets: 30 nets break an antenna rule
    OPEN  electrical  fail slew/func/ss_100C_1v60: 514 pins over; worst alarm_address 4.325 ns (at most 0.5)
    OPEN  slack       fail setup/func/ss_100C_1v60: -0.39495 ns, u_apb_core.counter_partition[0]_reg/Q to u_apb_core.response_data[14]_reg/D
    OPEN  clocks      fail slew/func/tt_025C_1v80: 324.18 ps (at most 150), u_engine.word[53]_reg/CLK
    OPEN  drc         3 of 26 items passed
    figures: power_mw=168.88 setup_slack_ns=-0.39495 hold_slack_ns=0.005064 wire_length_um=1.7392e+06

The cells cut off from the grid are ``probec_p_8`` repeaters, which the
pattern ``probe_*`` missed; the scripts now bar ``probe*``. The LVS faults
at the partition's edge are top wires in the 5.5 um margin that the
partition's abstract leaves unblocked on met1 to met4 while its layout uses
it. The script's antenna round after detailed routing is gone.

Run 10b rebuilt the top from placement with ``probe*`` barred and without
that round. Detailed routing ended with no router markers after 14 passes
and 71 antenna nets. Its whole sign-off passed grid, IR drop, routing,
macros, placement, equivalence, gate-level simulation, crossings, bench,
coverage, mutants, power and the timing constraints, and left open::

    OPEN  antenna     fail nets: 71 nets break an antenna rule: counter_data[58] on met3 at wire8065/A (ratio 780.54, at most 400.00), ...
    OPEN  slack       fail setup/func/ss_100C_1v60: -0.32751 ns, u_apb_core.counter_partition[0]_reg/Q to u_apb_core.response_data[13]_reg/D; 3 of 5405 endpoints
    OPEN  electrical  fail slew/func/ss_100C_1v60: 451 pins over; worst pclk_pin_07832/A 3.706 ns (at most 0.5)
                      fail capacitance/func/ss_100C_1v60: 1 pins over; worst pclk 429 fF (at most 198.7)
    OPEN  clocks      fail slew/func/tt_025C_1v80: 319.56 ps (at most 150), u_engine.word[53]_reg/CLK; 1 of 1344 pins over
    OPEN  lvs         fail macro/xc_slice: 57 faults at the macro's edge: a wire touches its inner met2 at (303.37, 83.47), ...
    OPEN  drc         m1.2 1, m2.2 2, m4.2 9 (at x 55 um, beside slice 0's west edge), npc.2 1 (inside the partition)
    OPEN  levels      the partition's own run is OPEN
    figures: power_mw=168.62 setup_slack_ns=-0.32751 hold_slack_ns=0.078488 wire_length_um=1.6802e+06 cell_area_um2=1.9081e+05

The whole run took 17 minutes on 8 threads.

Flat timing across both levels on the extracted layouts
(``make flat-timing``), func mode, in ns:

============== ============ ============ ============ ============
Figure         10a slow     10a fast     10b slow     10b fast
============== ============ ============ ============ ============
setup WNS      -0.233       +3.355       -0.247       +3.686
hold WNS       +0.231       -0.022       +0.355       +0.049
tap spread     0.334        0.167        0.325        0.172
insertion      6.571        2.789        6.249        2.728
flat skew      1.921        0.775        1.491        0.695
============== ============ ============ ============ ============

The hold buffers are 1.57% of the top's cell area in run 10b.

The taps of slices 0 and 3 arrive about 0.3 ns after those of slices 1 and
2: their 400 um met5 branch ends weigh far more on the extracted layout than
in the placement estimate that the tree step balanced. The top's registers
lead the partitions' by about 1 ns at the slow corner, the case of review
R5, because the region trees were built to the partition latency that its
views give with an ideal transition at the clock pin (1.253 ns), while the
flat measurement puts the partition's registers 1.5 to 2.4 ns after its
tap.

The idle power script on the run 10a databases with the extracted
parasitics gives 196.3 mW of standard-cell power at full load (19.3 mW top,
177.0 mW partitions) and 10.7 mW at idle, 5.45% after a commit and 5.46%
after a reset. With the partition clock gates held open it fails at 90.6%.
The top's scan chains shift through all 20 chains (21,430 flops) on the
final netlists.
