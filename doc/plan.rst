Pikake-XC switch core specification
===================================

The Pikake-XC switch core is the space stage of a time-space-time cross-connect
for STM-16 line cards. It switches 32 ingress ports to 32 egress ports. Each
port is 36 bits wide (four bytes, each with odd parity in bit 8) and carries one
AU-3 timeslot in every cycle of the 77.76 MHz core clock. Timeslots rotate
through 48 positions, and the frame-start input restarts the rotation.

The space switch is a 32x32 Waksman network of nine stages and 129 2x2
elements. It is bit-sliced into four identical hardened partitions
(``xc_slice``, instances ``u_slice0`` to ``u_slice3``), one per byte with its
parity bit, all steered by the same settings word. The top level (``xc_core``)
holds the settings memory, the connection map, the looping engine that turns
the map into settings, frame and page control, the APB interface, the root
clock gates and the clock tree.

Ports and registers are given in the Pikake-XC switch core interface
specification. This document gives the structure, timing and floorplan.

Levels
------

========= ============ ============================= ========================== ============
Level     Module       Instances                     Cells at ``RANKS = 9``     Flops
========= ============ ============================= ========================== ============
top       ``xc_core``  1                             7,357 own cells, six SRAMs 1,344
partition ``xc_slice`` ``u_slice0`` to ``u_slice3``  10,615 each                5,024 each
========= ============ ============================= ========================== ============

The design's size is that of the first synthesis of both levels (run 1). The
estimates made before the RTL was written, 12,000 own cells for the top and
12,500 for a partition, were high because they allowed more logic around the
registers than synthesis needed: in the partition the 5,024 flops and the
2,322 mux2 cells, as many as the network's 129 elements need at two a bit,
make up 69% of the cells.

Clock trees, repair and hold buffers add cells in the back end. Run 22 gives
these counts from its sign-off figures:

========= ================ ============ ============
Level     Synthesis        Logic        Placed
========= ================ ============ ============
top       7,377            7,331        16,979
partition 10,615           10,306       12,973
========= ================ ============ ============

Synthesis counts every cell of the synthesised netlist (in the top, without
the SRAMs and partitions), logic leaves out its buffers and ties, and placed
counts the cells of the final layout without fill, decap and tap cells. The
top's synthesis count from run 17 on is 20 cells above run 1's, from the same RTL
and a later synthesis script.

Partition ``k`` carries byte ``k`` of every port: bit ``9p + i`` of its
``ingress_data`` and ``egress_data`` is bit ``36p + 9k + i`` of the top's buses.

Waksman network
---------------

Lanes are numbered 0 to 31 and equal the port numbers at ingress and at egress.
The network is built recursively. Level ``s`` (1 to 4) splits each block of
``n = 2^(6-s)`` consecutive lanes (32, 16, 8 and 4 lanes) into an upper and a
lower subnetwork of ``n/2`` lanes. Stage ``s`` is the input column of level
``s``, stage 5 is the column of 2x2 middle elements, and stage ``10 - s`` is the
output column of level ``s``.

Each element has an upper and a lower input and output. Setting bit 0 is
straight (upper to upper), 1 is cross.

.. list-table::
   :header-rows: 1

   * - Stage
     - Element ``e`` of block ``b`` (local lanes)
     - Element number in the stage
   * - ``s`` = 1 to 4
     - inputs ``2e`` and ``2e+1``, outputs ``e`` (upper) and ``n/2 + e``
       (lower), for ``e`` = 0 to ``n/2 - 1``
     - ``b*(n/2) + e``
   * - 5
     - inputs and outputs ``2e`` and ``2e+1``
     - ``e``
   * - ``10 - s``
     - inputs ``e`` (upper) and ``n/2 + e`` (lower), outputs ``2e`` and
       ``2e+1``, for ``e`` = 1 to ``n/2 - 1``
     - ``b*(n/2 - 1) + e - 1``

Element ``e = 0`` of each block in an output column is absent and always
straight, which is the Waksman reduction. The stages have 16, 16, 16, 16, 16,
8, 12, 14 and 15 elements, 129 in all. Local lane ``j`` of block ``b`` is
global lane ``b*n + j``.

Looping algorithm
~~~~~~~~~~~~~~~~~

For one block, each connection (input ``a`` to output ``c``) is given to the
upper or the lower subnetwork. The two outputs of an output element, and the
two inputs of an input element, must use different subnetworks, and the fixed
element's upper output (local output 0) must use the upper subnetwork. The
engine colours the outputs loop by loop:

1. Take the lowest output element of the block whose outputs are not yet
   coloured. Colour its even output upper.
2. From an output ``o`` of colour ``x``, colour its partner ``o ^ 1`` with the
   other colour. The input ``i`` that feeds ``o ^ 1`` has that colour, so its
   partner input ``i ^ 1`` has colour ``x``, and the output ``o'`` that
   ``i ^ 1`` feeds gets colour ``x``.
3. Continue from ``o'`` until ``o'`` is already coloured, then return to 1.

An input element is straight when its even input goes upper. An output
element is straight when its even output comes from upper. The connection
``a -> c`` then becomes ``a >> 1 -> c >> 1`` in its subnetwork. A middle
element is straight when local input 0 feeds local output 0.

Permutation completion
~~~~~~~~~~~~~~~~~~~~~~

The map gives each equipped output an input. Unequipped outputs, in ascending
order, take the inputs that no equipped output uses, in ascending order. The
result is a full permutation, so unequipped outputs carry a real input with its
parity intact.

Data path and latency
---------------------

Every partition input and output is registered at the partition boundary. A
word presented at the ingress pins in cycle 0 moves as follows.

====== ================================ =============================================
Edge   Data (partition)                 Settings of its slot
====== ================================ =============================================
1      ingress register                 slot counter and page select (top)
2      align register 1                 SRAM read port captures ``{page, slot}``
3      align register 2                 capture register at each SRAM's read port
4      align register 3                 partition settings input register
5-13   network ranks 1 to 9             stage ``k`` settings delivered at edge ``3 + k``
====== ================================ =============================================

Rank 9 is the egress register, so the port-to-port latency is 13 cycles for
every port and slot. The parameter ``RANKS`` (5 to 9) removes ranks after
stages 1, 3, 5 and 7 in that order; a stage without a rank shares its cycle
with the next, its settings skew follows, and the latency is ``RANKS + 4``.
The design is built with ``RANKS = 9``. No register may be added to this path,
because the egress framers fix the alignment.

The SRAM read data leave the macro after the falling edge, which leaves half a
cycle to the capture register. That register therefore sits at the read-port
pins, and the full cycle from edge 3 to edge 4 carries the settings across the
die to the four partitions.

Settings word
-------------

A settings word is 160 bits, held as five 32-bit words in ``u_settings0`` to
``u_settings4`` (SRAM ``m`` holds bits ``32m`` to ``32m + 31``). Element bits
are grouped by stage. A group that spans two SRAMs is split, and each piece
has its own odd parity bit, so a piece lies in one SRAM.

====== ========== ===================================================
SRAM   Bits       Contents
====== ========== ===================================================
0      15:0       stage 1 elements 0-15
0      16         parity of stage 1
0      27:17      stage 2 elements 0-10
0      28         parity of stage 2, elements 0-10
0      31:29      address check h[2:0] (h[0] in bit 29)
1      4:0        stage 2 elements 11-15
1      5          parity of stage 2, elements 11-15
1      21:6       stage 3 elements 0-15
1      22         parity of stage 3
1      27:23      stage 4 elements 0-4
1      28         parity of stage 4, elements 0-4
1      31:29      address check h[2:0] (h[0] in bit 29)
2      10:0       stage 4 elements 5-15
2      11         parity of stage 4, elements 5-15
2      27:12      stage 5 elements 0-15
2      28         parity of stage 5
2      31:29      address check h[2:0] (h[0] in bit 29)
3      7:0        stage 6 elements 0-7
3      8          parity of stage 6
3      20:9       stage 7 elements 0-11
3      21         parity of stage 7
3      27:22      stage 8 elements 0-5
3      28         parity of stage 8, elements 0-5
3      31:29      address check h[2:0] (h[0] in bit 29)
4      7:0        stage 8 elements 6-13
4      8          parity of stage 8, elements 6-13
4      23:9       stage 9 elements 0-14
4      24         parity of stage 9
4      31:25      tag: bit 31 page, bits 30:25 slot
====== ========== ===================================================

Each parity bit makes its piece (element bits and parity bit) odd. Bits 28:0
of SRAMs 0 to 3 and bits 24:0 of SRAM 4 form the 141-bit partition settings
bus: partition bit ``29m + j`` is bit ``j`` of SRAM ``m``. Bits 86:0 hold stages
1 to 5 and bits 140:87 stages 6 to 9.

The tag and the address checks protect the read address of each SRAM
separately. The address of a word is ``a = {page, slot}`` (7 bits, the SRAM
address is ``64 * page + slot``). The address check is ``h[j] = XOR of a[q]
for every q where bit j of (q + 1) is 1``, for ``j`` = 0 to 2. Its seven
columns are distinct and non-zero, so any read address that differs from the
expected one in one or two bits changes the check.

Memories
--------

================================= ========================================= ============================================== ====================================
Instance                          Macro                                     Port 0 (read/write)                            Port 1 (read)
================================= ========================================= ============================================== ====================================
``u_settings0`` - ``u_settings4`` ``sky130_sram_1kbyte_1rw1r_32x256_8``     engine writes the shadow page (engine clock)   read every cycle at ``{page, slot}``
``u_map``                         ``sky130_sram_2kbyte_1rw1r_32x512_8``     APB reads and writes (core clock)              engine reads (engine clock)
================================= ========================================= ============================================== ====================================

Settings words for page ``p`` and slot ``s`` lie at address ``64p + s``. The map
holds one byte per output and slot, four outputs a word: output ``4j + b`` of
slot ``s`` is byte ``b`` of word ``8s + j`` (384 words). Map words 384 to 511
are not used. SRAMs are not reset. Every register that drives an SRAM pin takes
the synchronous core reset only, so all pins change on one clock edge.

Settings read
-------------

While the active page is valid and has an equipped connection, every read
port reads ``{page, slot}`` in every cycle. Otherwise the read ports are
deselected and the capture registers hold, so the settings fan-out does not
toggle at idle. A valid bit travels with the settings word to the partitions.

The top compares the tag and the four address checks of every valid word with
an independent copy of the slot counter and page select, which is driven from
``frame_start`` and the swap control on its own and is kept apart from the
main copy in synthesis. A mismatch sets the address alarm. It detects a fault
in either counter, in the address paths and in each SRAM's decoder.

Partition checks
----------------

Each partition checks every settings parity piece at the stage that uses it,
after the skew registers, and each egress byte's parity at the egress
register. Only valid words are checked: a valid bit runs beside the data and is
cleared at a stage whose settings are not valid. Each partition counts
egress parity errors per port and cycles with a settings parity error, in
16-bit saturating counters.

Looping engine
--------------

A commit starts the engine on the shadow page. For each slot, in a fixed
schedule of 192 cycles, the engine:

1. reads the eight map words of the slot on the map's port 1 and checks the
   parity of every entry,
2. rejects an input selected by two equipped outputs,
3. completes the permutation,
4. runs the looping algorithm for levels 1 to 4 and sets the middle stage,
5. builds the 160-bit word with parity, tag and address checks in one register,
6. passes the input numbers 0 to 31 through the nine stages as that register
   sets them and compares each output with the completed permutation,
7. writes that same register to the five settings SRAMs.

Parity is generated before the route check, and the word that is checked is
the word that is written, so an upset anywhere in the engine is caught either
by the route check or by the partitions' parity checks.

The schedule of one slot, in cycles counted from the edge at which the
engine samples its start (slot ``s`` begins at cycle ``192s``):

========= ========== ===================================================================
Cycles    Phase      Work
========= ========== ===================================================================
0-7       read       map word ``8s + c`` presented on the map's port 1
2-9       check      each captured word's four entries checked for parity and duplicates
10-41     complete   one output a cycle: an unequipped output takes the lowest free input
42        prepare    working permutation and inverse loaded
43-174    loop       levels 1 to 4, 33 cycles each (16 steps of two cycles, one relabel)
175       middle     middle-stage bits into the word register
176       parity     piece parities, address checks and tag into the word register
177       route      input numbers through the nine stages of the word register
178       decide     route-check result; write set up unless it failed
179       write      the SRAMs sample the word register at the next edge
180-191   pad        idle
========= ========== ===================================================================

A fill takes exactly ``48 * 192 = 9,216`` engine cycles, within one 9,720-cycle
frame. The schedule does not depend on the map. An error (map parity, an input
selected twice, a failed route check) stops the fill at the slot where it is
found, records the code, slot and output, and leaves the shadow page invalid.
The first error in output order within the slot is reported; at one output,
parity comes before a duplicate.

Pages, swap and idle
--------------------

The shadow page is the page that is not active. A commit marks it invalid and
not equipped and starts a fill. A fill that completes marks the shadow page
valid, records whether any entry of any slot was equipped, and arms the swap.
At the next frame start the page select flips together with the slot
counter's restart, so slot 0 of the new frame reads the new page at every
stage while the last slots of the old frame keep the old page. A frame start
sampled on the edge that arms the swap does not flip the page.

A cancel stops a running fill or disarms an armed swap, and leaves the shadow
page invalid. A cancel sampled on the same edge as the frame start that would
flip the page wins: the page does not flip.

Commits and map writes are refused from a commit until the swap has happened,
the fill has stopped on an error, or a cancel has been accepted.

Clocks, resets and modes
------------------------

========= ======== ============== =============== ============ =====================================================
Clock     Port     Period (func)  Period (shift)  Reset        Contents
========= ======== ============== =============== ============ =====================================================
``clk``   ``clk``  12.86 ns       50 ns           ``rst_n``    data path, settings path, engine, counters, core side of the APB bridge
``pclk``  ``pclk`` 40 ns          50 ns           ``presetn``  APB side of the bridge
========= ======== ============== =============== ============ =====================================================

The two clocks are asynchronous. ``rst_n`` is sampled by a two-stage
synchroniser on ``clk``, and its output is a synchronous reset for every
register of the ``clk`` domain, the partitions included (they receive it as a
registered input). Assertion and release are therefore both synchronous, and
``clk`` must run while ``rst_n`` is low. ``presetn`` is asserted
asynchronously and released through a two-stage synchroniser on ``pclk``.
The APB side learns of a core reset through a two-stage synchroniser on
``pclk`` behind the synchronised core reset. ``rst_n`` also clears its first
stage at once, so that a core reset is seen however slowly ``pclk`` runs, and
the APB state machine reads only the second stage. After a core reset the core
side takes no access until it has seen that second stage low.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both clocks
run at 20 MHz, and the root clock gates pass the clock through their test
enable.

A core reset alone stops traffic, marks both pages invalid, clears the swap
and fill state, clears every counter and alarm in the top and in the
partitions, and makes the APB interface answer every access with PSLVERR
until the core is out of reset. An APB reset alone leaves traffic, pages and a
running fill untouched.

Root clock gates
----------------

Five clock gates (``sky130_fd_sc_hd__sdlclkp_4`` behind a wrapper) sit at the root
of the ``clk`` tree, one for each partition branch and one for the engine.
Their enables are registers in the ungated part of the top.

A partition branch runs while any of the following holds: the active page is
valid and equipped; a fill is running or a swap is armed (from the commit on,
so the branch runs long before the flip that it serves); for 24 cycles after
any page flip; during a counter access; while the synchronised core reset is
asserted and for 4 cycles after it is released.

The engine branch runs during a fill, for 2 cycles after it stops, and during
reset and 4 cycles after it. With no connection equipped only the slot
counter, the APB bridge, the ungated control and the tree trunk run.

Clock tree
----------

The H-tree root is a ``clkbuf_16`` at the centre of the four partition clock
pins (x 1,215.78 um), in the middle row of the channel between the map SRAM and
settings SRAM 3. The partitions lie symmetrically about that centre, so the
west half of the tree is the mirror image of the east half. The ``clk`` pin on
the west edge is placed level with the root, and two trunk buffers, one in the
strip west of slice 0 and one in the west channel, carry the clock straight
along met5 to it.

The root drives one head for each branch: the four partition gates, the engine
gate, and for each ungated top region a ``buf_8`` followed by a ``buf_4`` in
place of the gate. A ``buf_8`` and a ``buf_6`` matched the gate within 10 ps at
the fast corner but ran about 60 ps ahead of it at the slow corner (run 20),
and the ``buf_4`` is 38 ps slower at the slow corner and 13 ps at the fast one
by the Liberty tables. Every branch then
has the same two ``clkbuf_16`` and the same wire lengths:

=========================== ================= =====================================
Stage                       Wire              Placement
=========================== ================= =====================================
head to first buffer        114 um            top or bottom row of the root channel
first to second buffer      1,090 to 1,106 um along met5, then down a channel on met4
second buffer to tap        about 400 um      for a partition, its clock pin on met4
=========================== ================= =====================================

Each gate sits on its branch's side of the root. A partition's second buffer
stands in the channel beside its partition pair. The inner partition's pin is
249 um nearer that channel than the outer one's, so its second buffer sits that
far below the pin, and both of its wires are as long as the outer partition's.
The taps therefore agree by construction at every corner, without a sizing
loop. A vertical leg can only run in a channel, since the SRAMs and partitions
block met4, and the tree step records each wire's first leg so that the global
route step gives it route guides on met5 and met4 with a via stack at each cell
pin.

The ungated top registers form six regions by location: the strip west of
slice 0, the west channel, the south band, the north band, the channel between
settings SRAMs 1 and 2 (east) and the area around the root (spine). The engine
is a seventh region behind its gate. Each region's tap is the input of a
``clkbuf_16`` named ``clk_tap_<region>``, at the end of a branch with the same
cells and wire lengths as a partition's, placed on a 10 um grid as near the
centre of its sinks as those lengths allow. Below the tap, delay cells
(``clkbuf_2``) and a ``buf_12`` lead to the region's own tree, which the tree
builder makes with leaves of at most 12 sinks within 60 um. The delay cells
bring the mean arrival at the region's registers to the partitions' mean
register arrival at the slow corner, because a partition's own tree is about
2 ns deep (its mean tap-to-register latency is written with its timing views:
1.983 ns slow, 0.765 ns fast in runs 17 and 22) and a region's far less.

A tree spans the box of the middle 96% of its registers' coordinates, grown by
100 um on each side. The sinks outside that box get a branch of their own from
the same tap: a ``buf_12`` beside the tap (``clk_drive_<region>_far``, with its
own delay cells ahead of it) drives a met5 and met4 wire with route guides to a
``clkbuf_16`` near their centre, which drives them or, where they lie in
groups more than 300 um apart, a ``clkbuf_16`` beside each group. In run 21
five engine word registers beside the data pins of settings SRAMs 0 and 1,
700 um south of the other 892 engine registers, stretched the engine tree
with those two SRAMs' clock pins: its root sat 300 um south of the registers
and its late end set the flat skew. These seven sinks and two registers of the
west region 400 um north of the others now have such branches. The tree
builder can also hang a register on a net that drives clock buffers, ahead
of the leaves; such a register moves to the nearest leaf of its tree.

SRAM clock pins are kept out of the tree builder, which would give them a tree
of their own. Each gets a leaf buffer of its own beside the SRAM, a copy of the
leaf that drives its nearest register outside the far branches, on the same
parent net, so that it is clocked at that register's arrival; the clock pins
of settings SRAMs 0 and 1 on the engine clock are sinks of the engine's far
branch instead. ``pclk`` is buffered at its pin and split
into two trees, one for the APB registers in the west strip and one for those
in the west channel, so that no tree crosses a partition. The trunk, root,
heads, branch buffers, taps, delay cells, region drivers, far branch buffers
and SRAM leaves are held in place once legalised. Every other clock net is routed on met3 to met5.

Extraction
----------

Every extraction in the flow and in the project's own scripts (the
partition's timing views, the top's repair stage after routing, the route
reports, flat timing and the idle power ratio) uses the kit's rule file for the corner: the maximum wire at the slow
corner, the minimum at the fast corner and the nominal at the typical corner,
with the kit's via resistances in place of the technology LEF's. The
platform's single nominal rule file had put the top's antenna diodes at
0.53 ns where the slow corner's extraction gave 0.655 ns (run 15).

Protection spans
----------------

Data parity is generated by the ingress line blocks and is never regenerated,
so each partition's egress parity check lies inside the data span. Settings
parity is written by the engine, so the SRAMs, capture registers, fan-out and
skew registers lie inside the settings span, and the checker sits at the point
of use. Map parity is written by software and checked by the engine, which
then generates settings parity before its route check. The route check covers
the looping logic, since it compares the finished word with the map entries
whose parity was checked. The tag and address checks cover the slot counter,
the page select and each SRAM's address path, which parity cannot see.

Timing budgets
--------------

The top-level port budgets are the specification's: ingress 6.4 ns, egress
6.4 ns, frame start 5.8 ns, alarms 5.1 ns and APB 18 ns, each counted from the
mean clock arrival at the port registers. Every partition input and output is
registered, so a partition port carries one top-level wire and its buffers on
one side of the boundary and one partition wire on the other.

========================= ========= ========= ===================================================
Partition port            Max (ns)  Min (ns)  Derivation
========================= ========= ========= ===================================================
``ingress_data``          8.0       -0.20     top ingress budget 6.4 ns plus 1.6 ns from die edge to partition edge
``settings_*``            8.0       0.0       capture register at the SRAM read port, across the die in one cycle
``counter_*``, ``rst_n``  8.0       0.0       top registers in the spine
``egress_data``           8.0       0.0       1.6 ns of top wiring ahead of the 6.4 ns egress budget
``scan_in``               8.0       -0.20     top pin on the south edge below the partition pin, about 75 um of wire
``scan_out``              8.0       0.0       top pin on the north edge above the partition pin, about 75 um of wire
                                              ahead of the test output's 6.4 ns budget
other outputs             8.0       0.0       top registers in the spine
========================= ========= ========= ===================================================

The minimum budgets follow the source of each input. ``ingress_data`` and
``scan_in`` come straight from top ports, whose minimum is 0.0 ns from the
top's mean clock arrival, and the partition's registers trail that mean, so
their data may come ahead of the partition's own mean: on the routed top of
run 23b the earliest reached the first cell behind a partition pin 0.077 ns
ahead at the fast corner and 0.156 ns ahead at the slow one. The budget of
-0.20 ns leaves 0.044 ns against that at the slow corner and 0.123 ns at the
fast one, where hold is repaired; a deeper budget needs a second delay cell on
some ingress inputs, which crowds the south band of the partition (-0.22 ns:
14 inputs and global-route overflow 13 there; -0.25 ns: 62 and 90). The other inputs come from
top registers (the earliest, ``counter_clear``, 0.153 ns after the partition's
mean at the fast corner in run 23b) and ``scan_en`` through the top's buffers,
so they get 0.0 ns, as do the outputs, which take no credit for top wiring.
Flat timing measures each of the 443 inputs' earliest data at every corner of
both modes and fails any that comes ahead of its budget in the partition's
view SDC.

In shift mode every port has 20 ns, and ``scan_en`` 28 ns: the 20 ns port
budget and the top's share of 8 ns, of which the top's buffers used up to
7.3 ns at the slow corner in run 22. Both levels time ``scan_en`` as an input
in shift mode; the top's shift SDC holds only the root gates' test enables at
1. Slew repair had made the partition's scan enable a string of 62 buffers in
series, 21 ns of the shift cycle (run 22), so the placement stage splits its
5,024 loads by location, four groups a level, into a tree of 85 buffers with
64 leaves of up to 79 loads, and the clock tree stage repairs shift mode for
setup and hold.

The counter read is the one multicycle path. The partition select of a counter
access is loaded when the access starts and held until its last step, six
edges later, where the selected count is loaded into the read data register.
The path from the select to the read data register crosses the die twice, so
it is given two cycles for setup, with hold on the launch edge. A formal proof
(SymbiYosys, k-induction) shows that the select never changes on the edge
before the capture, and a copy of the core whose select moves during the
access fails it.

SRAM derates
------------

The SRAM macros have a typical view only (TT, 1.8 V, 25 C), which is read at
every corner, so their arcs are scaled by the factors that the kit gives the
standard cells on the same paths. The stages compared are those of the worst
setup and hold path into and out of each SRAM in run 22: the launch
registers, the buffers and gates, and the registers that capture the read
data. Each stage's slow (``ss_100C_1v60``) and fast (``ff_n40C_1v95``) Liberty
table is compared with its typical one, at the input slew and load that the
stage has at that corner in flat timing.

=============================== =============== ============== ==============
Arcs                            Stages          Slow/typical   Fast/typical
=============================== =============== ============== ==============
launch, clock to output         4               1.937 - 2.020  0.625 - 0.638
drive, buffers and gates        28              1.681 - 2.597  0.450 - 0.691
capture, setup and hold         6               2.193 - 2.402  0.526 - 0.628
=============================== =============== ============== ==============

A late derate takes the largest slow ratio and an early derate the smallest
fast ratio, rounded outward to 0.01. The delay derates also carry the 5% by
which every standard cell is derated on top of its corner's view, while check
arcs are not derated at either level. The hold margins of the registers and
of the SRAMs (-0.056 ns) are negative, so the derived early check derate
below 1 would make the SRAMs' hold requirement stricter.

=============================== =============== ==============
Derate on the SRAMs             Derived         SDC
=============================== =============== ==============
late, delay arcs                2.73            2.73
early, delay arcs               0.42            0.42
late, check arcs                2.41            2.41
early, check arcs               0.52            1.00
=============================== =============== ==============

One set of derates serves every corner. Placement, clock tree synthesis and
repair time the slow and fast corners in one session, where a derate cannot
be given per corner, so the late derates come from the slow corner and the
early ones from the fast corner and both apply at every corner. As derived,
this is conservative at each corner: a setup path at the fast corner sees the
SRAM at its slow delay, and a hold path at the slow corner sees it at its fast
delay. The sign-off and flat timing read the same SDC, so every stage times
the SRAMs alike. The delay derates lie well beyond the 10% that the sign-off
requires of an instance with a typical view only. OpenSTA warns on a derate
above 2.0, and the flat timing and the view SDC steps let that warning pass
for these lines alone.

The sign-off takes an early check derate below 1 for help, whatever the sign
of the margin, so the SDC keeps 1.0 there. The SRAM clock pins get a hold
uncertainty of 0.08 ns in place of the clock's 0.05 ns, which carries the
0.027 ns by which the derived 0.52 would make the SRAMs' -0.056 ns hold margin
stricter. A clock pin's own uncertainty replaces its clock's for both checks,
and OpenSTA gives a check that the pin leaves unset no uncertainty at all, so
the SRAM clock pins also carry the clocks' setup uncertainty of 0.4 ns. The
flow's derate generator prints the ratios, the derates and both uncertainties
from the kit's Liberty files alone, and ``make derate-check`` fails when either
top SDC differs from it.

The derates move only the paths through an SRAM. Flat timing of the run 22
layout gives these worst slacks, in ns, and those of SRAM paths are
estimates:

=================================== ========== ========== ========== ==========
Paths and derates                   func slow  func fast  shift slow shift fast
=================================== ========== ========== ========== ==========
SRAM setup, 1.10 and 0.90           +1.202     +4.062     +19.772    +22.632
SRAM setup, derived (the SDC)       +0.537     +3.396     +19.107    +21.966
SRAM hold, 1.10 and 0.90            +0.602     +0.197     +0.602     +0.197
SRAM hold, derived with 0.52        +0.575     +0.170     +0.575     +0.170
all setup, 1.10 and 0.90            +0.319     +4.062     +0.319     +4.170
all hold, every set                 +0.517     +0.104     +0.517     +0.104
=================================== ========== ========== ========== ==========

The worst setup path through an SRAM is the APB read of the map (``u_map``
port 0 to ``u_apb_core.response_data[28]_reg``). The settings read, from the
falling edge at the read port to the capture register, follows at +2.300 ns
at the slow corner with 2.00 on the late delay arc, and less at 2.73
(``u_settings2`` to ``u_settings_read.capture[83]_reg``). The worst hold path
through an SRAM is the read address of ``u_settings4`` from
``u_settings_read.slot[5]_reg``. On the same layout, the sign-off's timing
checks pass with the SDC's derates (setup +0.537 ns at the slow corner, on
the map's APB read, and hold +0.140 ns). The top rebuilt with them in run 23
gives +0.592 ns at the slow corner on the same path, an estimate.

Floorplan
---------

The die is a rectangle of about 1.3:1. The partitions are full-height columns,
slices 0 and 1 west of a central spine and slices 2 and 3 east of it, with
plain channels of at most 25 um between neighbours. Each slice's ingress pins
lie on the die's south edge under its partition in port order, and its egress
pins on the north edge above it. APB, frame start, alarms, resets, clocks and
scan are on the west edge.

Inside a partition the lanes run across its width and the stages are stacked
from south (ingress and align registers, stage 1 to 5 settings pins) to north
(egress register, parity checks, counters, stage 6 to 9 settings pins).

The spine holds the six SRAMs in two columns with channels of at least 60 um,
each read port facing the logic channel that holds its capture registers. The
engine sits beside the map SRAM. Partitions route on met1 to met4 and have
power pins on met4 straps; the top routes on met1 to met5 and joins partitions
and SRAMs with met5 straps. The static drop limit of 3% per rail is shared as
2% for the top and 1% for a partition. Supplies enter through a core ring on
met4 and met5, which is fed every 150 um along all four edges, and the drop is
judged from those feed points.

The outlines follow from the synthesised areas. The partition's cells after
scan replacement take 178,093 um2, so at 48% a partition needs 0.371 mm2. The
top's cells and SRAMs take 69,155 + 1,238,101 um2, so at 44% the top needs
2.971 mm2 outside the partitions. The die is therefore about 4.54 mm2, and at
1.3:1 it is 1,869 um high. Less the top core margin (19.04 um) and a pin band
of 54.4 um at each end, and the partition's own margins, the partition core
is 629 rows high.

================= ========================================= ===============================
Outline           Size                                      Note
================= ========================================= ===============================
partition core    217.12 x 1,710.88 um                      629 rows, 47.9% at the floorplan
partition die     228.16 x 1,721.76 um
die               2,430.64 x 1,868.64 um                    4.542 mm2, 1.301:1
partition columns x = 50.14, 298.54, 1,903.94, 2,152.34 um  20.24 um channels
================= ========================================= ===============================

These outlines are fixed at RTL freeze. The run records give the placed
figures.
