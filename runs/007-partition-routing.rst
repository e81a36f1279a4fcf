Partition routing and first whole sign-off
==========================================

Run 9 took the partition through its clock tree, routing and GDS in the
project build, with a buffer at every port (752 of them, added ahead of the
tree). Global routing was clear, and detailed routing converged from 16,720
markers after the first pass to none.

======= ============ ============ =============
Layer   Resource     Demand       Usage
======= ============ ============ =============
met1    63,662       28,310       44.5%
met2    107,168      74,676       69.7%
met3    51,192       7,692        15.0%
met4    53,568       28,142       52.5%
======= ============ ============ =============

Antenna repair after detailed routing took three rounds of diodes (323, 63
and 11 nets), and each round rerouted the nets of every cell that it moved,
so routing took 130 minutes on 8 threads. One net was left over the met4
side-area ratio (net728 into ``settings_q[50]_reg/D``, 3,068 against 2,778).

After routing, with extracted parasitics:

====== ======== ============== ============
Mode   Corner   Setup WNS (ns) Hold WNS (ns)
====== ======== ============== ============
func   slow     +1.902         +0.538
func   fast     +3.626         +0.097
shift  slow     +27.042        +0.386
shift  fast     +28.766        +0.087
====== ======== ============== ============

The hold buffers are 244 ``dlygate4sd3_1`` cells, 1.22% of the cell area.

The first whole ``signoff run`` of the partition took 12.5 minutes. Apart
from pending rows that no longer had anything to cover, it left four items
open::

    OPEN  antenna      fail nets: 1 nets break an antenna rule: net728 on met4 at settings_q[50]_reg/D
    OPEN  electrical   fail slew/func/ss_100C_1v60: 569 pins over; worst _3221_/A0 2.182 ns (at most 1.5)
                       fail capacitance/func/ss_100C_1v60: 101 pins over; worst ...rank_q[192]_reg/Q 148.8 fF (at most 102.5)
    OPEN  drc          fail rule/npc.2: 18 of 'npc.2 : min. npc spacing ...'
    OPEN  record       runs/signoff.csv has no row for xc_slice
    figures: setup_slack_ns=1.8529 hold_slack_ns=0.074278 power_mw=23.779 wire_length_um=1.0176e+06

Bench, coverage, equivalence, crossings, structure, constraints, clocks,
slack, grid, IR drop, LVS, power and gate-level simulation passed.

All 159 nets over the slew limit are driven by port buffers, which
``buffer_ports`` made ``buf_2`` cells, with long wires behind them. A repair
stage on the routed database (``flow/xc_slice_eco.tcl``) reads the parasitics
that the route reports extracted, resizes the drivers, adds a diode for every
gate still in antenna violation, and reroutes only the nets at changed cells,
with every other cell locked. Its first tries extracted in the same session,
which drops the router's patches, and detailed routing then stopped on wires
that it could not read back (DRT-1010 on ``egress_data[25]``).

Seventeen of the eighteen npc.2 markers sit where a flipped ``and2_0`` abuts
a decap cell, and the eighteenth where it abuts an ``o21ai_0``. The finish
step now replaces each decap cell beside an ``and2_0`` with plain fill.
