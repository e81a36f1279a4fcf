First synthesis and the rank count
==================================

Both levels were synthesised at full size with Yosys against the slow-corner
Liberty (``flow/synth.tcl``), the partition on its own and the top with the
partition as a black box. The counts set ``RANKS``.

========== ======= ============ ======= ===============
Level      RANKS   Cells        Flops   Area (um2)
========== ======= ============ ======= ===============
xc_slice   9       10,615       5,024   146,663
xc_slice   5       8,854        3,565   not recorded
xc_core    9       7,357 own    1,344   69,145 own
========== ======= ============ ======= ===============

The RANKS = 5 count comes from a trial synthesis of the partition alone
against the typical Liberty, so it is a little lower than a slow-corner map
would give.

The planned partition size is 12,500 cells. Every rank removed takes away
288 flops and their skew registers, so ``RANKS = 9`` is the value nearest the
plan, and it also gives the full 13-cycle latency with a register after every
stage. The design is built with ``RANKS = 9``. The top's own logic is 7,357
cells against the plan's 12,000, mostly the looping engine (about 5,700
cells).

Flops are 68.6% of the partition's area, and scan replacement adds 21% to it
(178,093 um2 after replacement), which sets the partition outline at 48%.
