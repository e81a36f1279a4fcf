Pikake-XC switch core interface
===============================

This is what is seen at the ports and registers of ``xc_core`` and of its
partition ``xc_slice``. Structure and timing inside the block are in the
Pikake-XC switch core specification.

Top-level ports
---------------

==================== ===== ====== ======== ===== =====================================================
Port                 Dir   Width  Clock    Edge  Description
==================== ===== ====== ======== ===== =====================================================
``clk``              in    1               west  core clock, 77.76 MHz
``rst_n``            in    1               west  core reset, active low
``pclk``             in    1               west  APB clock, 25 MHz, asynchronous to ``clk``
``presetn``          in    1               west  APB reset, active low
``frame_start``      in    1      ``clk``  west  1 with the ingress word of slot 0
``ingress_data``     in    1152   ``clk``  south bit ``36p + 9b + i``: bit ``i`` of byte ``b`` of port ``p``
``egress_data``      out   1152   ``clk``  north same layout as ``ingress_data``
``apb_psel``         in    1      ``pclk`` west  APB select
``apb_penable``      in    1      ``pclk`` west  APB enable
``apb_pwrite``       in    1      ``pclk`` west  APB write
``apb_paddr``        in    12     ``pclk`` west  byte address; bits 1:0 are ignored
``apb_pwdata``       in    32     ``pclk`` west  write data
``apb_pstrb``        in    4      ``pclk`` west  byte strobes, used by map writes
``apb_prdata``       out   32     ``pclk`` west  read data
``apb_pready``       out   1      ``pclk`` west  ready
``apb_pslverr``      out   1      ``pclk`` west  error response
``alarm_settings``   out   4      ``clk``  west  bit ``k``: partition ``k`` found a settings parity error
``alarm_parity``     out   4      ``clk``  west  bit ``k``: partition ``k`` found an egress parity error
``alarm_map``        out   1      ``clk``  west  a fill stopped on an error (ALARM.MAP)
``alarm_address``    out   1      ``clk``  west  a settings word's tag or address check failed
``scan_en``          in    1               west  scan shift enable, 0 in functional mode
``scan_in``          in    20              south chain inputs; chains 16 to 19 on the west edge
``scan_out``         out   20              north chain outputs; chains 16 to 19 on the west edge
==================== ===== ====== ======== ===== =====================================================

Chain ``4k + c`` passes through partition ``k``, and its pins lie on the
south and north edges directly below and above that partition's own
``scan_in[c]`` and ``scan_out[c]`` pins. Chains 16 to 19 hold the top's own
flops.

Bit 8 of every byte is odd parity over the byte (nine bits with an odd number
of ones). The core never regenerates it.

The alarm outputs are the bits of the ALARM register. They are sticky: an
event sets its bit, and only a write of 1 to that bit or a core reset clears
it.

Scan chains 0 to 15 run through the partitions (chain ``4k + c`` is chain
``c`` of partition ``k``), chains 16 to 18 through the ``clk`` registers of the
top, and chain 19 through the ``pclk`` registers. Each chain holds registers
of one clock only.

Traffic
-------

An ingress word presented in cycle ``t`` leaves on ``egress_data`` after the
clock edge ``t + 13``, for every port and slot. The slot of the word presented
with ``frame_start`` = 1 is 0; each following word has the next slot, and
slot 47 is followed by slot 0 whether or not a frame start comes. In normal
operation frame starts come every 9,720 cycles, but an early, late or missing
frame start only restarts or continues the count.

While the active page is valid and has at least one equipped output, egress
port ``o`` in slot ``s`` carries the input that the page's completed
permutation gives it: the map's input select for an equipped output, and for
unequipped outputs, in ascending order, the inputs that no equipped output of
the slot selects, in ascending order. All four bytes with their parity bits
are carried unchanged. While the active page is invalid or has no equipped
output, ``egress_data`` is not defined and the partitions' clocks may stop.

The partitions' clocks run at least while one of the conditions of their root
gates holds (specification, Root clock gates). ``egress_data`` is loaded with
a new word on every edge at which they run and holds while they are stopped.
A stopped partition clock starts on the second ``clk`` edge after the edge on
which a condition begins, such as the edge on which FILL_BUSY rises or on
which a core reset acts.

Frame start and the page swap
-----------------------------

A completed fill arms the swap. The page select flips for the word presented
with the next ``frame_start`` = 1, so that word and every later one use the
new page. A frame start in the cycle in which the fill completes does not flip
the page; the next one does. A frame start during a fill restarts the slot
count and does nothing else.

APB access
----------

The APB interface follows APB4 with wait states. ``pclk`` may run at any
frequency up to 25 MHz and may stop between accesses. The ``pclk`` side passes
each access to the ``clk`` side through a four-phase handshake, and
``apb_pready`` stays low until the ``clk`` side has performed it. At the
nominal clocks a register access has 3 wait states, a map read 4, a map write
3 or 4 and a counter access 5 or 6, depending on the phase of the two clocks.
No access is performed twice or in part. An access is taken in its setup phase, when ``apb_psel`` is high, and
because ``apb_pready`` can rise only in the access phase, ``apb_penable`` is
not read.

At the nominal clocks the ``pclk`` side is ready for the next access 4
``pclk`` cycles after ``apb_pready`` rises, and it takes an access that
starts later on the first rising ``pclk`` edge of its setup phase. The
``clk`` side performs a write to CONTROL or to the map 3 ``clk`` edges after
the first rising ``clk`` edge that follows that ``pclk`` edge, the same for
every such write. A read returns the register or counter as it stands at one
``clk`` edge between its setup phase and ``apb_pready``; which edge is free.

The address space is 4 KB. An access to an address that holds nothing, a
write to a read-only register, and a refused map write or commit are answered
with ``apb_pslverr`` = 1 and change nothing; a read answered with an error
returns 0.

Registers
---------

============= =========== ====== ========================================================
Address       Name        Access Description
============= =========== ====== ========================================================
0x000         ID          RO     0x58430001
0x004         CONTROL     WO     commands; reads return 0
0x008         STATUS      RO     page, fill and swap state, last error
0x00C         ALARM       RW1C   sticky alarms, also driven on the ``alarm_*`` outputs
0x200-0x5FC   COUNTERS    RW     error counters of the four partitions; a write clears
0x800-0xDFC   MAP         RW     connection map, 384 words
============= =========== ====== ========================================================

CONTROL (0x004)
~~~~~~~~~~~~~~~

==== ======== =========================================================================
Bit  Name     Write 1 to
==== ======== =========================================================================
0    COMMIT   start a fill of the shadow page from the map; refused while a fill runs or a swap is armed
1    CANCEL   stop a running fill or disarm an armed swap; always accepted
==== ======== =========================================================================

A write with both bits set is a cancel. A write with neither bit set is
accepted and does nothing. Register accesses ignore ``apb_pstrb``.

STATUS (0x008)
~~~~~~~~~~~~~~

======= =============== ====== ==========================================================
Bits    Name            Reset  Description
======= =============== ====== ==========================================================
0       ACTIVE_PAGE     0      page that the settings read uses
1       ACTIVE_VALID    0      the active page has been filled completely
2       ACTIVE_EQUIPPED 0      the active page has at least one equipped output
3       SHADOW_VALID    0      the shadow page has been filled completely
4       FILL_BUSY       0      a fill is running
5       SWAP_ARMED      0      a fill has completed and waits for frame start
6       FILL_ERROR      0      the last fill stopped on an error
7       SWAP_DONE       0      the page has flipped since the last accepted commit
9:8     ERROR_CODE      0      1 map parity, 2 input selected twice, 3 route check failed
21:16   ERROR_SLOT      0      slot in which the fill stopped
28:24   ERROR_OUTPUT    0      output at which the fill stopped
======= =============== ====== ==========================================================

All other bits read 0. A commit that is accepted clears FILL_ERROR,
ERROR_CODE, ERROR_SLOT, ERROR_OUTPUT and SWAP_DONE. A cancel clears none of
them.

ALARM (0x00C)
~~~~~~~~~~~~~

====== ========= ======================================================================
Bits   Name      Set when
====== ========= ======================================================================
3:0    SETTINGS  partition ``k`` finds a settings parity error in a valid word
7:4    PARITY    partition ``k`` finds an egress byte parity error in a valid word
8      MAP       a fill stops on an error
9      ADDRESS   a valid settings word's tag or address check differs from the expected address
====== ========= ======================================================================

Writing 1 to a bit clears it. An event in the same cycle as the clear leaves
the bit set. The alarm outputs follow the register within two ``clk`` cycles
of the event. An egress parity error in a valid word sets its PARITY bit on
the second ``clk`` edge after the one on which the word leaves on
``egress_data``.

COUNTERS (0x200-0x5FC)
~~~~~~~~~~~~~~~~~~~~~~

Partition ``k`` has 33 counters of 16 bits:

=============================== ===========================================================
Address                         Counts
=============================== ===========================================================
``0x200 + 0x100k + 4p``         valid egress words of port ``p`` with a parity error in byte ``k``
``0x280 + 0x100k``              cycles in which partition ``k`` found a settings parity error
=============================== ===========================================================

Counters saturate at 0xFFFF. A read returns the count in bits 15:0. A write
of any value clears the counter; if an increment falls in the same cycle as
the clear, the counter reads 1 afterwards. Other addresses in 0x200-0x5FC hold
nothing. A counter can be read while its partition's clock is stopped: the
access starts the clock for its duration.

A word is valid when the active page was valid and equipped as the word
entered. Parity errors in words that are not valid are not counted.

MAP (0x800-0xDFC)
~~~~~~~~~~~~~~~~~

Word ``w`` (0 to 383) lies at ``0x800 + 4w`` and holds the entries of outputs
``4j`` to ``4j + 3`` of slot ``s``, where ``w = 8s + j``. Byte ``b`` is the entry
of output ``4j + b``:

==== ========= =====================================================
Bit  Name      Description
==== ========= =====================================================
4:0  SELECT    input port
5    EQUIPPED  1 for a connection
6    RESERVED  stored, not used
7    PARITY    odd parity over bits 7:0
==== ========= =====================================================

Map writes use ``apb_pstrb`` as byte enables. The map is not reset: software
writes all 384 words before the first commit. The entries of the shadow page
are those present when the commit is accepted, because map writes are refused
until the fill has stopped.

Commit, fill and cancel
-----------------------

A commit starts a fill of the shadow page. The fill reads each slot's entries
from the map, checks their parity, rejects an input selected by two equipped
outputs, computes and checks the settings, and writes them. The engine takes
exactly 9,216 cycles for every map. STATUS.FILL_BUSY rises on the edge at
which the ``clk`` side performs the commit, and SWAP_ARMED rises exactly
9,218 ``clk`` cycles later, as FILL_BUSY falls (one cycle to start the engine
and one to register its completion).

On an error the fill stops: FILL_BUSY falls, FILL_ERROR, ERROR_CODE,
ERROR_SLOT and ERROR_OUTPUT are set, the MAP alarm is set, and the shadow
page stays invalid. FILL_BUSY falls, and the error fields and the MAP alarm
are set, on one ``clk`` edge within the schedule of the slot where the error is
found; which edge is free. The active page and traffic are not affected. The error
reported is the one at the lowest output of the lowest slot; at one output a
parity error is reported before a duplicate. A duplicate is reported at the
higher of the two outputs, and a failed route check at the lowest output
that the new word routes wrongly.

Where requests meet
-------------------

================================================================== ============================================================
Case                                                               Outcome
================================================================== ============================================================
map read during a fill                                             performed; the engine reads the map on the other port
map write during a fill or with a swap armed                       refused with PSLVERR, map unchanged
commit during a fill or with a swap armed                          refused with PSLVERR
commit after a fill stopped on an error                            accepted
commit after a cancel                                              accepted
cancel during a fill                                               fill stops, shadow page invalid, no error recorded
cancel with a swap armed                                           disarmed, shadow page invalid, the page does not flip
commit performed on the edge that samples the flipping frame start refused with PSLVERR; the page flips
cancel sampled with the flipping frame start                       cancel wins: no flip, shadow page invalid, SWAP_DONE stays 0
cancel on the edge where the fill completes                        cancel wins: not armed, shadow page invalid
cancel with nothing running                                        accepted, no effect
frame start during a fill                                          slot count restarts, the fill goes on
frame start on the edge that arms the swap                         no flip; the next frame start flips
counter clear and increment in one cycle                           counter reads 1
counter increment at 0xFFFF                                        stays 0xFFFF
alarm clear and event in one cycle                                 bit stays set
================================================================== ============================================================

Resets
------

``rst_n`` is sampled on ``clk`` and acts two ``clk`` cycles after it changes, in
both directions; ``clk`` must run while it is low, for at least 16 cycles.
``presetn`` acts at once when it falls and is released two ``pclk`` cycles
after it rises.

A core reset (``rst_n`` low) alone:

* stops traffic and marks both pages invalid and not equipped, ACTIVE_PAGE 0;
* stops a running fill and disarms a swap; STATUS reads its reset values;
* clears every counter and alarm in the top and in the partitions;
* leaves the map as it is; a map write in progress is performed completely
  or not at all;
* makes every APB access that starts, or is waiting, while the core is in
  reset end with PSLVERR, but for one whose answer the ``clk`` side gave
  before the reset acted: that one may instead end with that answer, unchanged,
  with ``apb_pready`` rising on the first ``pclk`` edge after ``rst_n`` falls.
  An access whose setup phase begins more than 3 ``clk`` cycles and then 3
  ``pclk`` cycles after ``rst_n`` rises is performed normally; one that begins
  earlier may be answered with PSLVERR and then changes nothing.

An APB reset (``presetn`` low) alone:

* leaves traffic, the pages, a running fill and an armed swap untouched;
* holds ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at 0 while it is low;
* lets an access that the ``clk`` side has already started complete there with
  its own address and data; one that it had not started is not performed;
* delays the first access after the release until the ``clk`` side is idle,
  with ``apb_pready`` low meanwhile; the access is then performed normally.

Partition ports (``xc_slice``)
------------------------------

==================== ===== ====== ============ ========================================================
Port                 Dir   Width  Edge         Description
==================== ===== ====== ============ ========================================================
``clk``              in    1      centre       gated core clock from the partition's root gate
``rst_n``            in    1      south        synchronised core reset, active low, registered inside
``ingress_data``     in    288    south        bit ``9p + i``: bit ``i`` of this byte of port ``p``
``egress_data``      out   288    north        same layout
``settings_data``    in    141    south, north settings bus: bits 86:0 south, 140:87 north
``settings_valid``   in    1      south        the settings word is valid
``counter_select``   in    6      north        0-31 port counter, 32 settings counter
``counter_clear``    in    1      north        clear the selected counter
``counter_data``     out   16     north        selected counter
``alarm_settings``   out   1      north        a settings parity error was found (timing below)
``alarm_parity``     out   1      north        an egress parity error was found (timing below)
``scan_en``          in    1      south        scan shift enable
``scan_in``          in    4      south        scan chain inputs
``scan_out``         out   4      north        scan chain outputs
==================== ===== ====== ============ ========================================================

Every input is registered on entry and every output leaves a register.
``counter_data`` gives the counter that ``counter_select`` named two edges
earlier. ``counter_clear`` clears the counter named in the same cycle, one edge
after it is registered.

``alarm_parity`` is 1 in the cycle after a valid word with a parity error
leaves on ``egress_data``, and that port's counter counts it on the next edge.
``alarm_settings`` is 1 in the cycle after a stage's settings register takes a
piece with bad parity in a valid word, and the settings counter counts it on
the next edge. A word whose settings are not valid is routed by the settings
presented with it and is neither checked nor counted.
