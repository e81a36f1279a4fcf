Pikake-XC switch core integration
=================================

``xc_core`` is a hard block for sky130hd. It contains four instances of the
partition ``xc_slice`` and six SRAMs, and it is placed on the chip as one
macro. Ports and registers are described in the Pikake-XC switch core
interface, and the structure and the derivation of the sizes and budgets in
the Pikake-XC switch core specification.

The figures are those of run 17, the rebuild from a clean checkout, and each
table names its run. The SRAMs have a typical-only timing view, so a figure
that rests on it is marked as an estimate.

Outline
-------

Both levels are built in orientation R0 with the origin at the lower left
corner of the die. The partition is placed in R0 in all four instances.

.. list-table:: Outlines, run 17
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core origin (um)
     - Area
   * - ``xc_core``
     - 2,430.64 x 1,868.64
     - 2,390.16 x 1,830.56
     - 20.24, 19.04
     - 4,541,991 um2, aspect 1.301:1
   * - ``xc_slice``
     - 228.16 x 1,721.76
     - 217.12 x 1,710.88, 629 rows
     - 5.52, 5.44
     - 392,837 um2

The partitions are full-height columns. Slices 0 and 1 lie west of a central
spine and slices 2 and 3 east of it, with a channel of 20.24 um between the
two partitions of each pair and a strip of 29.90 um between each outer
partition and the core edge. Between the core edge and the partitions a band
of 54.40 um at each end carries the top's wiring to the south and north pins.
The spine (x from 526.70 to 1,903.94 um) holds the SRAMs in two columns
64.40 um apart, and the engine sits beside the map SRAM. Every SRAM has a
placement halo of 10 um.

.. list-table:: Placement of the partitions and SRAMs, run 17
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Upper right (um)
     - Read port (``dout1``)
   * - ``u_slice0``
     - ``xc_slice``
     - R0
     - 50.14, 73.44
     - 278.30, 1,795.20
     -
   * - ``u_slice1``
     - ``xc_slice``
     - R0
     - 298.54, 73.44
     - 526.70, 1,795.20
     -
   * - ``u_slice2``
     - ``xc_slice``
     - R0
     - 1,903.94, 73.44
     - 2,132.10, 1,795.20
     -
   * - ``u_slice3``
     - ``xc_slice``
     - R0
     - 2,152.34, 73.44
     - 2,380.50, 1,795.20
     -
   * - ``u_settings0.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - 805.00, 79.40
     - 1,284.78, 476.90
     - south
   * - ``u_settings1.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - 1,349.18, 79.40
     - 1,828.96, 476.90
     - south
   * - ``u_map.u_sram``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R0
     - 601.68, 722.76
     - 1,284.78, 1,139.30
     - north
   * - ``u_settings2.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - MX
     - 1,349.18, 734.90
     - 1,828.96, 1,132.40
     - south
   * - ``u_settings3.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R0
     - 805.00, 1,397.30
     - 1,284.78, 1,794.80
     - north
   * - ``u_settings4.u_sram``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - R0
     - 1,349.18, 1,397.30
     - 1,828.96, 1,794.80
     - north

The top routes on met1 to met5, which is every routing layer of the kit, so
chip wires must go around ``xc_core``. The partition's abstract blocks met1 to
met4 over its whole outline, and the top crosses a partition on met5 only.

Pins
----

Signal pins lie on the south, north and west edges. The east edge has none.
The south and north pins are met2 rectangles of 0.28 x 2.0 um on the met2
track grid (0.46 um pitch, offset 0.23 um), and each lies directly below or
above the partition pin that it feeds, so neighbouring pins are one or two
tracks apart. Within a partition's group the pins run west to east by port
(0 to 31) and, within a port, by bit (partition bit ``9p + i`` is top bit
``36p + 9k + i`` of slice ``k``).

The scan pins of chains 0 to 15 move in the next build. The top's
``scan_in[4N + c]`` will lie on the south edge directly below the
``scan_in[c]`` pin of partition N, and ``scan_out[4N + c]`` on the north edge
directly above its ``scan_out[c]`` pin, both on met2. Their x positions below
are those of the partition's pins in run 17. In run 17 all 20 chains still
had their pins on the west edge.

.. list-table:: South edge (y = 0), met2
   :header-rows: 1

   * - Partition
     - Pins, west to east
     - Count
     - x (um), run 17
   * - 0
     - ``ingress_data[36p + 0]`` to ``ingress_data[36p + 8]``, p = 0 to 31
     - 288
     - 60.49 to 216.89, 0.545 um apart on average
   * - 0
     - ``scan_in[0]`` to ``scan_in[3]``
     - 4
     - 266.11, 267.03, 267.49, 267.95
   * - 1
     - ``ingress_data[36p + 9]`` to ``ingress_data[36p + 17]``, p = 0 to 31
     - 288
     - 308.89 to 465.29
   * - 1
     - ``scan_in[4]`` to ``scan_in[7]``
     - 4
     - 514.51, 515.43, 515.89, 516.35
   * - 2
     - ``ingress_data[36p + 18]`` to ``ingress_data[36p + 26]``, p = 0 to 31
     - 288
     - 1,914.29 to 2,070.69
   * - 2
     - ``scan_in[8]`` to ``scan_in[11]``
     - 4
     - 2,119.91, 2,120.83, 2,121.29, 2,121.75
   * - 3
     - ``ingress_data[36p + 27]`` to ``ingress_data[36p + 35]``, p = 0 to 31
     - 288
     - 2,162.69 to 2,319.09
   * - 3
     - ``scan_in[12]`` to ``scan_in[15]``
     - 4
     - 2,368.31, 2,369.23, 2,369.69, 2,370.15

.. list-table:: North edge (y = 1,868.64 um), met2
   :header-rows: 1

   * - Partition
     - Pins, west to east
     - Count
     - x (um), run 17
   * - 0
     - ``egress_data[36p + 0]`` to ``egress_data[36p + 8]``, p = 0 to 31
     - 288
     - 60.49 to 221.49, 0.561 um apart on average
   * - 0
     - ``scan_out[0]`` to ``scan_out[3]``
     - 4
     - 266.11, 267.03, 267.49, 267.95
   * - 1
     - ``egress_data[36p + 9]`` to ``egress_data[36p + 17]``, p = 0 to 31
     - 288
     - 308.89 to 469.89
   * - 1
     - ``scan_out[4]`` to ``scan_out[7]``
     - 4
     - 514.51, 515.43, 515.89, 516.35
   * - 2
     - ``egress_data[36p + 18]`` to ``egress_data[36p + 26]``, p = 0 to 31
     - 288
     - 1,914.29 to 2,075.29
   * - 2
     - ``scan_out[8]`` to ``scan_out[11]``
     - 4
     - 2,119.91, 2,120.83, 2,121.29, 2,121.75
   * - 3
     - ``egress_data[36p + 27]`` to ``egress_data[36p + 35]``, p = 0 to 31
     - 288
     - 2,162.69 to 2,323.69
   * - 3
     - ``scan_out[12]`` to ``scan_out[15]``
     - 4
     - 2,368.31, 2,369.23, 2,369.69, 2,370.15

The west pins are met3 rectangles of 2.0 x 0.3 um, 6.8 um apart, in the order
below from south to north. The row is placed so that ``clk`` sits at the
middle of the edge, and the pins keep that order and pitch in the next build.

.. list-table:: West edge (x = 0), met3, south to north
   :header-rows: 1

   * - Pins
     - Count
     - y (um), run 17
   * - ``scan_in[16]`` to ``scan_in[19]``
     - 4
     - 539.58 to 559.98
   * - ``scan_en``
     - 1
     - 566.78
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - 573.58 to 587.18
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 593.98 to 668.78
   * - ``apb_pstrb[0]`` to ``apb_pstrb[3]``
     - 4
     - 675.58 to 695.98
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 32
     - 702.78 to 913.58
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``frame_start``
     - 5
     - 920.38 to 947.58 (``clk`` at 933.98)
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 32
     - 954.38 to 1,165.18
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - 1,171.98, 1,178.78
   * - ``alarm_settings[0]`` to ``[3]``, ``alarm_parity[0]`` to ``[3]``
     - 8
     - 1,185.58 to 1,233.18
   * - ``alarm_map``, ``alarm_address``
     - 2
     - 1,239.98, 1,246.78
   * - ``scan_out[16]`` to ``scan_out[19]``
     - 4
     - 1,362.38 to 1,382.78

In run 17 the west row also held ``scan_in[0]`` to ``scan_in[15]`` (y 431.46
to 532.78) and ``scan_out[0]`` to ``scan_out[15]`` (y 1,253.58 to 1,355.58),
so the ``scan_out[16]`` to ``[19]`` group will sit closer to
``alarm_address`` in the next build.

The partition's pins are met2 rectangles of 0.28 x 1.0 um, spread evenly over
the met2 tracks that lie more than 10 um from either end of the edge. Its clock
pin is a met4 square of
1.6 um at the middle of the column, which the top reaches from met5.

.. list-table:: Partition pins, run 17
   :header-rows: 1

   * - Edge
     - Pins, west to east
     - x (um)
   * - south
     - ``ingress_data[0]`` to ``[287]``
     - 10.35 to 166.75
   * - south
     - ``settings_data[0]`` to ``[86]``, ``settings_valid``, ``rst_n``, ``scan_en``
     - 167.21 to 215.51
   * - south
     - ``scan_in[0]`` to ``[3]``
     - 215.97, 216.89, 217.35, 217.81
   * - north
     - ``egress_data[0]`` to ``[287]``
     - 10.35 to 171.35
   * - north
     - ``settings_data[87]`` to ``[140]``, ``counter_clear``,
       ``counter_data[0]`` to ``[15]``, ``counter_select[0]`` to ``[5]``,
       ``alarm_parity``, ``alarm_settings``
     - 171.81 to 215.51
   * - north
     - ``scan_out[0]`` to ``[3]``
     - 215.97, 216.89, 217.35, 217.81
   * - inside, met4
     - ``clk``
     - centre at 114.54, 860.88

Power
-----

The top's supplies are ``VDD`` and ``VSS``. The partitions (``VPWR``,
``VGND``) and the SRAMs (``vccd1``, ``vssd1``) are joined to them inside
``xc_core``. The supply pins of ``xc_core`` are on met5, and each net has 69
pin shapes (its two horizontal ring sides and 67 horizontal straps across the
core).

.. list-table:: Supply grid, run 17
   :header-rows: 1

   * - Level
     - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - ``xc_core``
     - met4 and met5
     - core ring, ``VDD`` outside and ``VSS`` inside, 2.0 um from the core
       and 2.0 um apart
     - 5.0
     -
   * - ``xc_core``
     - met5
     - horizontal straps, pins of the block (the lowest ``VSS`` strap from
       y 31.84, the lowest ``VDD`` strap from y 45.44)
     - 1.6
     - 27.2 for each net, the nets alternating every 13.6
   * - ``xc_core``
     - met4
     - vertical straps
     - 1.6
     - 27.14 for each net, offset 13.57 from the core edge
   * - ``xc_core``
     - met1
     - rails along the rows
     - 0.48
     -
   * - ``xc_slice``
     - met4
     - vertical straps over the core height (y 5.2 to 1,716.56), eight a net,
       pins of the partition, joined to the top's met5 straps
     - 1.6
     - 27.14 for each net, the nets alternating every 13.57
   * - ``xc_slice``
     - met1
     - rails along the rows
     - 0.48
     -

The static drop of the top is judged from 56 feed points a net on its ring,
one every 150 um along all four edges. On the south and north ring sides they
are on met5 at x = 100 to 2,350 um (``VDD`` at y 7.54 and 1,861.10, ``VSS`` at
14.54 and 1,854.10), and on the west and east sides on met4 at y = 100 to
1,750 um (``VDD`` at x 8.74 and 2,421.90, ``VSS`` at 15.74 and 2,414.90). The
drop figures hold for a chip grid that feeds the ring at least that densely.
The partition's drop is judged from its own eight pin straps a net.

The specification's limit of 3% static drop on each rail is shared out as 2%
for the top and 1% for a partition, the ``ir_drop_pct`` of each level's
sign-off limits, so that the drop from the ring to a partition cell stays
within 3%.

.. list-table:: Static drop and power, run 17
   :header-rows: 1

   * - Level
     - Rail
     - Limit
     - Drop
     - Worst at
   * - ``xc_slice``
     - ``VPWR``
     - 1%
     - 0.006% (0.105 mV)
     - ``clkbuf_leaf_263_clk`` (42.32, 51.68)
   * - ``xc_slice``
     - ``VGND``
     - 1%
     - 0.006% (0.103 mV)
     - ``input522`` (157.78, 21.76)
   * - ``xc_core``
     - ``VDD``
     - 2%
     - 0.50% (9.00 mV), estimate
     - ``u_map.u_sram`` (943.23, 931.03)
   * - ``xc_core``
     - ``VSS``
     - 2%
     - 0.50% (8.92 mV), estimate
     - ``u_map.u_sram`` (943.23, 931.03)

The drop was computed from the power of the workload run at the typical
corner. A partition takes 24.18 mW. The top takes 173.5 mW, an estimate, of
which 96.7 mW are the four partitions, 61.8 mW the six SRAMs (13.8 mW from
their Liberty and 8 mW each that the sign-off limits add) and 15.1 mW the
top's own cells.

Clocks
------

.. list-table:: Clock pins, run 17
   :header-rows: 1

   * - Pin
     - Place
     - Period, func
     - Period, shift
   * - ``clk``
     - west edge, met3, y 933.98 um
     - 12.86 ns (77.76 MHz)
     - 50 ns
   * - ``pclk``
     - west edge, met3, y 920.38 um
     - 40 ns (25 MHz)
     - 50 ns

The two clocks are asynchronous. ``clk`` enters an H-tree whose trunk, root,
gates, branch buffers and taps are placed by the flow's script. The trunk, the
root's net and the branches from the root to the channels are routed on met5
by route guides. The wire from the buffer beside the root to the west strip
region's tap has no guides and was routed on met1 to met4 in run 17 (see Open
items).

.. list-table:: H-tree of ``clk``, run 17
   :header-rows: 1

   * - Stage
     - Cells
     - Master
     - Location (um)
   * - trunk, west strip
     - ``clk_trunk_0*``
     - ``clkbuf_16``
     - 35.42, 931.60
   * - trunk, west channel
     - ``clk_trunk_1*``
     - ``clkbuf_16``
     - 569.02, 939.76
   * - root, spine channel
     - ``clk_root_0*``
     - ``clkbuf_16``
     - 1,321.58, 934.32
   * - root gates
     - ``u_gate_slice0.u_cell`` to ``u_gate_slice3.u_cell``,
       ``u_gate_engine.u_cell``
     - ``sdlclkp_4``
     - beside the root, within 12 um
   * - partition branch, beside its gate
     - ``clk_slice0_0*`` to ``clk_slice3_0*``
     - ``clkbuf_16``
     - around the root
   * - partition branch, west channel
     - ``clk_slice0_1*``, ``clk_slice1_1*``
     - ``clkbuf_16``
     - 569.48, 937.04 and 569.02, 934.32
   * - partition branch, east channel
     - ``clk_slice2_1*``, ``clk_slice3_1*``
     - ``clkbuf_2``, ``clkbuf_8``
     - 1,868.06, 937.04 and 1,869.21, 934.32
   * - partition taps
     - ``u_slice0/clk`` to ``u_slice3/clk``, met4
     -
     - x 164.68, 413.08, 2,018.48, 2,266.88, all at y 934.32
   * - top region taps, quadrants
     - ``clk_top_match0*`` to ``clk_top_match3*``
     - ``buf_8``
     - beside the root, behind 8 to 10 ``clkbuf_2`` delay cells each
   * - top region tap, west strip
     - ``clk_top_match4_0*`` beside the root, ``clk_top_match4_1*`` in the strip
     - ``buf_8``
     - 1,298.58, 937.04 and 37.26, 947.92, behind 10 delay cells
   * - engine
     - ``u_gate_engine.u_cell``
     - ``sdlclkp_4``
     - behind 9 delay cells

The east channel buffers are smaller because the spine lies east of the die's
centre and the east branches are shorter. The delay cells bring the top
regions' registers to the partitions' latency. ``pclk`` is buffered at its pin
(``pclk_pin*``, ``buf_8`` at 37.26, 920.72) and split into two taps,
``pclk_west*`` in the west strip (37.26, 928.88) and ``pclk_channel*`` in the
west channel (567.18, 928.88).

The five root gates are clock gates with a test enable. Their enables are
registers in the ungated part of the top, and their test enable is
``scan_en``, so every gate passes the clock in shift mode.

.. list-table:: Root clock gates
   :header-rows: 1

   * - Gate
     - Drives
     - Enable register
     - Open while
   * - ``u_gate_slice0`` to ``u_gate_slice3``
     - ``u_sliceN/clk``
     - ``u_control.slice_clock_enable_reg``, shared by the four gates
     - the active page is valid and equipped, a fill runs or a swap is
       armed, for 24 cycles after a page flip, during a counter access,
       and while the synchronised core reset is asserted and for 4 cycles
       after its release
   * - ``u_gate_engine``
     - ``engine_clk``: the engine, the settings SRAMs' write port and the
       map's engine port
     - ``u_control.engine_clock_enable_reg``
     - a fill runs, for 2 cycles after it stops, and during the core reset
       and for 4 cycles after it

While the active page is invalid or has no equipped output, the partition
clocks may stop and ``egress_data`` is not defined.

The top's port budgets count from the mean arrival of each clock at its port
registers, so the chip's clock tree must account for that latency between the
``xc_core`` clock pins and its own registers that meet the ports.

.. list-table:: Clock latency, run 17 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``clk``, mean arrival at the top's port registers (top sign-off)
     - 4.393
     - 2.419
     - 1.607
     -
   * - ``clk``, spread of the port registers about that mean
     - 0.289
     - 0.199
     - 0.124
     - 0.5
   * - ``pclk``, mean arrival at the top's port registers (top sign-off)
     - 1.436
     - 0.794
     - 0.527
     -
   * - ``pclk``, spread of the port registers about that mean
     - 0.148
     - 0.091
     - 0.063
     - 1.2
   * - ``clk`` at the partition taps (flat timing)
     - 2.256 to 2.492
     - not timed
     - 0.817 to 0.904
     -
   * - tap spread (flat timing)
     - 0.236
     - not timed
     - 0.087
     - 0.150
   * - partition's mean tap-to-register latency (partition views)
     - 1.983
     - 1.131
     - 0.765
     -
   * - ``clk`` at the top's registers (flat timing)
     - 4.279 to 6.065
     - not timed
     - 1.553 to 2.145
     -
   * - ``clk`` at the partitions' registers (flat timing)
     - 4.321 to 4.783
     - not timed
     - 1.601 to 1.778
     -
   * - ``clk`` at the SRAM clock pins (flat timing), estimate
     - 4.375 to 5.116
     - not timed
     - 1.610 to 1.872
     -
   * - insertion delay, the latest register (flat timing)
     - 6.065
     - not timed
     - 2.145
     - 6.0
   * - flat skew over every ``clk`` register (flat timing)
     - 1.786
     - not timed
     - 0.591
     - 0.8

The latest register at both corners is ``u_core_reset_sync.q_reg`` in the
west strip.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Synchroniser
     - Assertion
     - Release
     - Reaches
   * - ``rst_n``
     - ``u_core_reset_sync``, two plain flops on ``clk`` in the west strip
     - two ``clk`` cycles after the pin falls
     - two ``clk`` cycles after the pin rises
     - every ``clk`` register as a synchronous reset, the partitions as a
       registered input (``rst_n``), and the clear of the ``core_ready``
       synchroniser on ``pclk``
   * - ``presetn``
     - ``u_apb_port.u_reset_sync``, two flops on ``pclk`` with asynchronous
       clear
     - at once
     - two ``pclk`` cycles after the pin rises
     - the APB side of the bridge

``clk`` must run while ``rst_n`` is low, for at least 16 cycles, because the
core reset is synchronous. The two resets are independent and can be
released in either order. Both pins are timed as asynchronous inputs with a
6.4 ns budget and a bound of 12.86 ns from the pin, and no hold or removal
check.

After ``rst_n`` rises, the core is ready within 3 ``clk`` and 3 ``pclk``
cycles. An APB access in that window may be answered with PSLVERR and then
changes nothing, and later accesses are performed normally. The map is not
reset, so software writes all 384 map words before the first commit. After a
core reset both pages are invalid, and ``egress_data`` carries traffic only
once a fill has completed and the swap has happened at a frame start.

After ``presetn`` rises, the first access waits with ``apb_pready`` low until
the ``clk`` side is idle and is then performed normally. An APB reset alone
leaves traffic, the pages and a running fill untouched.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 20 MHz (50 ns) and the root
gates pass ``clk`` through their test enable. Each chain holds registers of one
clock only. The engine's gated flops share the top's ``clk`` chains without
lockup latches, because every one of them takes the rising edge. The ten synchroniser flops
(``u_apb_core.u_request_sync`` and ``u_core_reset_sync`` on ``clk``,
``u_apb_port.u_ack_sync``, ``u_ready_sync`` and ``u_reset_sync`` on ``pclk``)
are plain flops and on no chain.

.. list-table:: Scan chains, run 17
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Begins
     - Ends
   * - ``4N`` to ``4N + 3``, chains 0 to 3 of partition N
     - ``clk`` through ``u_gate_sliceN``
     - 1,256
     - ``scan_in[4N + c]``, south edge below the partition, into the
       partition's ``scan_in[c]``, then through the c-th quarter of its
       flops from west to east, south to north, turning at every row
     - the partition's ``scan_out[c]`` in its north row, then
       ``scan_out[4N + c]`` on the north edge above it
   * - 16, 17, 18
     - ``clk``
     - 416
     - ``scan_in[16]`` to ``[18]``, west edge, then the top's ``clk`` flops in
       three bands from south to north, in nearest-neighbour order from the
       pin
     - ``scan_out[16]`` to ``[18]``, west edge
   * - 19
     - ``pclk``
     - 86
     - ``scan_in[19]``, west edge, then the APB side's flops
     - ``scan_out[19]``, west edge

The 20 chains hold 21,430 flops, 5,024 in each partition and 1,334 in the top.
In run 17 the chains began and ended at the west edge pins, and a shift of
1,320 bits through all 20 chains at once on the final databases passed. The
first and last flops of the top's chains in run 17 were
``u_apb_core.map_write_data[4]_reg`` and ``u_engine.word[52]_reg`` (chain
16), ``u_control.alarm[7]_reg`` and ``u_engine.mismatch_seen[1]_reg`` (17),
``u_engine.free[21]_reg`` and ``u_apb_core.counter_clear[1]_reg`` (18), and
``u_apb_port.strobe[0]_reg`` and ``u_apb_port.write_data[28]_reg`` (19).

.. list-table:: Shift mode, flat timing, run 17 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup slack, worst
     - +0.312
     - +4.602
   * - hold slack, worst
     - +0.297
     - +0.033

The timing of the moved scan pins has not been measured yet.

Port budgets
------------

Every budget is an input or output delay counted from the mean clock arrival
at the level's port registers (see Clocks). The top's budgets are given by the
specification. The partition's are derived from them in the specification,
Timing budgets, because every partition input and output is registered. In
shift mode every port of both levels has 20 ns (0 ns minimum), and the resets
keep 6.4 ns.

The slacks below were timed by port group on the netlists and extracted
parasitics of the flat timing of run 17, in func mode with both clocks
propagated. A path through a partition pin also crosses the top's wiring, so
its slack shows whether the split between the two budgets holds. None of the
worst paths in the tables starts or ends at an SRAM.

.. list-table:: Top ports, func mode, flat timing, run 17
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
     - Setup slack, slow / fast (ns)
     - Hold slack, slow / fast (ns)
   * - ``ingress_data`` (in)
     - ``clk``
     - 6.4
     - 0.0
     - +2.840 / +5.023
     - +0.297 / +0.033
   * - ``frame_start`` (in)
     - ``clk``
     - 5.8
     - 0.0
     - +1.602 / +4.844
     - +2.253 / +0.796
   * - ``rst_n`` (in)
     - ``clk``
     - 6.4, bound 12.86
     - not checked
     - +1.350 / +4.602
     - not checked
   * - ``egress_data`` (out)
     - ``clk``
     - 6.4
     - 0.0
     - +3.778 / +5.326
     - +1.259 / +0.370
   * - ``alarm_*`` (out)
     - ``clk``
     - 5.1
     - 0.0
     - +4.619 / +6.384
     - +1.957 / +0.654
   * - ``apb_*`` inputs
     - ``pclk``
     - 18.0
     - 0.0
     - +16.823 / +19.954
     - +1.148 / +0.343
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - ``pclk``
     - 18.0
     - 0.0
     - +20.132 / +21.129
     - +0.800 / +0.225
   * - ``presetn`` (in)
     - ``pclk``
     - 6.4, bound 12.86
     - not checked
     - +5.126 / +5.939
     - not checked
   * - ``scan_in[0]`` to ``[15]`` (in)
     - ``clk``
     - 6.4
     - 0.0
     - +0.238 / +3.985
     - +2.137 / +0.664
   * - ``scan_in[16]`` to ``[19]`` (in)
     - ``clk``, ``pclk`` (19)
     - 6.4
     - 0.0
     - +1.334 / +4.343
     - +1.293 / +0.387
   * - ``scan_out[0]`` to ``[15]`` (out)
     - ``clk``
     - 6.4
     - 0.0
     - -0.429 / +3.866
     - +2.253 / +0.732
   * - ``scan_out[16]`` to ``[19]`` (out)
     - ``clk``, ``pclk`` (19)
     - 6.4
     - 0.0
     - +2.396 / +4.806
     - +2.558 / +0.845

``scan_en`` is held at 0 by case analysis in func mode, so it has no path
there. The miss on ``scan_out[10]`` and ``scan_out[11]`` is an open item
(below).

.. list-table:: Partition ports, func mode, flat timing, run 17
   :header-rows: 1

   * - Partition pins
     - Max (ns)
     - Min (ns)
     - Derivation (specification, Timing budgets)
     - Setup slack, slow / fast (ns)
     - Hold slack, slow / fast (ns)
   * - ``ingress_data``
     - 8.0
     - 0.5
     - top ingress budget 6.4 ns plus 1.6 ns from die edge to partition edge
     - +2.840 / +5.023
     - +0.297 / +0.033
   * - ``settings_data``, ``settings_valid``
     - 8.0
     - 0.5
     - capture register at the SRAM read port, across the die in one cycle
     - +7.046 / +10.656
     - +1.806 / +0.560
   * - ``counter_select``, ``counter_clear``
     - 8.0
     - 0.5
     - top registers in the spine
     - +6.162 / +10.398
     - +2.286 / +0.683
   * - ``rst_n``
     - 8.0
     - 0.5
     - top register in the west strip
     - +1.405 / +8.648
     - +6.694 / +2.317
   * - ``egress_data``
     - 8.0
     - 0.5
     - 1.6 ns of top wiring ahead of the 6.4 ns egress budget
     - +3.778 / +5.326
     - +1.259 / +0.370
   * - ``counter_data``
     - 8.0
     - 0.5
     - top registers in the spine
     - +2.157 / +9.239
     - +2.715 / +0.819
   * - ``alarm_settings``, ``alarm_parity``
     - 8.0
     - 0.5
     - top registers in the spine
     - +2.465 / +9.079
     - +2.312 / +0.725
   * - ``scan_in``
     - 8.0
     - 0.5
     - as the other inputs
     - +0.238 / +3.985
     - +2.137 / +0.664
   * - ``scan_out``
     - 8.0
     - 0.5
     - as the other outputs
     - -0.429 / +3.866
     - +2.253 / +0.732

The partition alone meets its budgets. Its own sign-off, with the budgets
above on every port, gives these slacks.

.. list-table:: Partition sign-off against its budgets, run 17 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, worst (at an ``ingress_data`` input)
     - +1.872
     - +3.204
     - +3.651
   * - output setup slack (``scan_out[2]``)
     - +2.469
     - +3.458
     - +3.849
   * - output hold slack (``egress_data[258]``)
     - +1.606
     - +1.041
     - +0.824
   * - hold slack, worst (inside the partition)
     - +0.517
     - +0.221
     - +0.104
   * - mean ``clk`` arrival at its port registers, from its pin
     - 2.079
     - 1.184
     - 0.800
   * - spread of the port registers about that mean (limit 0.3)
     - 0.088
     - 0.053
     - 0.037

Views
-----

``make views`` writes the hand-off views into one folder per level under
``build/views/``.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Corners or modes
   * - GDS
     -
   * - LEF abstract (outline, pins, obstructions)
     -
   * - Liberty
     - slow (``ss_100C_1v60``), typical (``tt_025C_1v80``), fast
       (``ff_n40C_1v95``)
   * - Verilog netlist
     -
   * - SPEF, extracted with the kit's rules for the corner
     - slow, typical, fast
   * - SDC
     - ``func``, ``shift``

The top's GDS, as the flow merges it, contains the layouts of the partitions,
the SRAMs and the standard cells. Any view of the top that
times a path through an SRAM takes the SRAMs' typical view at every corner,
so those arcs are estimates.

For timing across both levels, read both netlists and link the top, then read
the top's SPEF and the partition's SPEF on each instance. The partition's
Liberty is not read in that case. The SDC counts its port budgets from the
mean arrival of the built tree through the sign-off's ``sdc.tcl`` helper, so
``clock_tree_built`` is set before it is read.

::

    read_liberty <standard cells at the corner>
    read_liberty <sky130_sram_1kbyte_1rw1r_32x256_8, typical>
    read_liberty <sky130_sram_2kbyte_1rw1r_32x512_8, typical>
    read_verilog <xc_slice netlist>
    read_verilog <xc_core netlist>
    link_design xc_core
    read_spef <xc_core SPEF at the corner>
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $instance <xc_slice SPEF at the corner>
    }
    set ::clock_tree_built 1
    read_sdc <xc_core SDC of the mode>
    set_propagated_clock [all_clocks]

The project's flat timing reads the two levels the same way.

Open items
----------

``xc_slice`` is signed off in run 17. ``xc_core`` is not, and the items below
stand open in the sign-off's pending list.

.. list-table:: Open items, run 17
   :header-rows: 1

   * - Item
     - Figure
   * - antenna
     - 12 nets over the ratio after the diodes on the global routes and one
       round after detailed routing, worst ``counter_data[58]`` on met3 at
       815 against 400
   * - slack
     - func setup -0.295 ns at the slow corner on ``scan_out[11]`` from
       ``u_slice2/scan_out[3]`` (top sign-off), 3 of 1,216 port endpoints.
       The func SDC gives the test outputs the 6.4 ns egress budget.
   * - clocks
     - clock slew over 150 ps at the typical corner on 105 of 1,344 clock
       pins, worst ``u_settings_read.capture[116]_reg/CLK`` at 287 ps, on
       leaves of the region trees along the SRAMs
   * - electrical
     - 152 pins over the SDC's 0.5 ns slew limit at the slow corner (65 at
       typical, 64 at fast), worst 2.406 ns at the 63 antenna diodes of the
       wire from the buffer beside the root to the west strip region's tap
   * - flat timing
     - at the slow corner setup -0.429 ns in func mode, tap spread 236 ps,
       insertion delay 6.065 ns at ``u_core_reset_sync.q_reg`` and flat skew
       1.786 ns. The fast corner passes.

The pending list also holds the testbench's known gaps and the mutants that no
port can show, which do not bear on integration.
