Pikake-XC switch core integration
=================================

``xc_core`` is a hard block for sky130hd. It contains four instances of the
partition ``xc_slice`` and six SRAMs, and it is placed on the chip as one
macro. Ports and registers are described in the Pikake-XC switch core
interface, and the structure and the derivation of the sizes and budgets in
the Pikake-XC switch core specification.

This is release 1.4, run 31, which rebuilt both levels from an empty build
folder and gives SIGNOFF PASS at both levels with the release bars. Each table
names the run whose layout it was measured on. The static drop and power,
reference pin, clock latency, shift mode, top port, partition port and
``scan_en`` tables are those of run 31; the last six are written by flat
timing's table script from that run's hand-off views. The scan chain table is
run 29's, and run 31's chains have the same lengths. The outline, placement, pin,
and partition pin tables keep run 20's name: the floorplan
scripts and pin places have not changed since, and the outlines were fixed
to those sites and rows. The supply grid table is run 29's, which moved the
top's met5 straps 0.34 um south onto the met5 routing tracks. The clock pin, branch wire, H-tree and region
tap tables are those of run 22, whose tree construction the top flow of run
31 keeps; run 28 added the split of wide region leaf nets described under
Clocks, and run 31's tap arrivals are in the clock latency table. The
partition's budget table keeps run 20's name. The SRAMs have a typical-only
timing view, so a figure that rests on it is marked as an estimate.

Outline
-------

Both levels are built in orientation R0 with the origin at the lower left
corner of the die. The partition is placed in R0 in all four instances.

.. list-table:: Outlines, run 20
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

.. list-table:: Placement of the partitions and SRAMs, run 20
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
tracks apart. Within a partition's group the data pins run west to east by
port (0 to 31) and, within a port, by bit (partition bit ``9p + i`` is top bit
``36p + 9k + i`` of slice ``k``).

Scan chain ``4k + c`` passes through partition ``k``. Its ``scan_in[4k + c]``
lies on the south edge directly below the partition's ``scan_in[c]`` pin and
its ``scan_out[4k + c]`` on the north edge directly above the partition's
``scan_out[c]`` pin, east of the partition's data pins. Chains 16 to 19 hold
the top's own flops and keep their pins on the west edge.

.. list-table:: South edge (y = 0), met2, run 20
   :header-rows: 1

   * - Partition
     - Pins, west to east
     - Count
     - x (um)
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

.. list-table:: North edge (y = 1,868.64 um), met2, run 20
   :header-rows: 1

   * - Partition
     - Pins, west to east
     - Count
     - x (um)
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

The west pins are met3 rectangles of 2.0 x 0.3 um, 6.8 um apart without a
gap, in the order below from south to north. The row is placed so that
``clk`` lies level with the root of the H-tree (see Clocks).

.. list-table:: West edge (x = 0), met3, south to north, run 20
   :header-rows: 1

   * - Pins
     - Count
     - y (um)
   * - ``scan_in[16]`` to ``scan_in[19]``
     - 4
     - 874.14 to 894.54
   * - ``scan_en``
     - 1
     - 901.34
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 3
     - 908.14 to 921.74
   * - ``apb_paddr[0]`` to ``apb_paddr[11]``
     - 12
     - 928.54 to 1,003.34
   * - ``apb_pstrb[0]`` to ``apb_pstrb[3]``
     - 4
     - 1,010.14 to 1,030.54
   * - ``apb_pwdata[0]`` to ``apb_pwdata[31]``
     - 32
     - 1,037.34 to 1,248.14
   * - ``pclk``, ``presetn``, ``clk``, ``rst_n``, ``frame_start``
     - 5
     - 1,254.94 to 1,282.14 (``clk`` at 1,268.54)
   * - ``apb_prdata[0]`` to ``apb_prdata[31]``
     - 32
     - 1,288.94 to 1,499.74
   * - ``apb_pready``, ``apb_pslverr``
     - 2
     - 1,506.54, 1,513.34
   * - ``alarm_settings[0]`` to ``[3]``, ``alarm_parity[0]`` to ``[3]``
     - 8
     - 1,520.14 to 1,567.74
   * - ``alarm_map``, ``alarm_address``
     - 2
     - 1,574.54, 1,581.34
   * - ``scan_out[16]`` to ``scan_out[19]``
     - 4
     - 1,588.14 to 1,608.54

The partition's pins are met2 rectangles of 0.28 x 1.0 um, spread evenly over
the met2 tracks that lie more than 10 um from either end of the edge. Its clock
pin is a met4 square of 1.6 um at the middle of the column, which the top
reaches from met5.

.. list-table:: Partition pins, run 20 (the layout of run 17)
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

.. list-table:: Supply grid, run 29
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
     - horizontal straps on the met5 tracks, pins of the block (the lowest
       ``VSS`` strap from y 31.50, the lowest ``VDD`` strap from y 45.10)
     - 1.6
     - 27.2 for each net, the nets alternating every 13.6, offset 13.26 from
       the core edge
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

.. list-table:: Static drop and power, run 31
   :header-rows: 1

   * - Level
     - Rail
     - Limit
     - Drop
     - Worst at
   * - ``xc_slice``
     - ``VPWR``
     - 1%
     - 0.007% (0.126 mV)
     - ``ANTENNA_490`` (5.98, 8.16)
   * - ``xc_slice``
     - ``VGND``
     - 1%
     - 0.005% (0.098 mV)
     - ``align3_q[277]_reg`` (217.81, 184.96)
   * - ``xc_core``
     - ``VDD``
     - 2%
     - 0.49% (8.81 mV), estimate
     - ``u_map.u_sram`` (943.23, 931.03)
   * - ``xc_core``
     - ``VSS``
     - 2%
     - 0.49% (8.77 mV), estimate
     - ``u_map.u_sram`` (943.23, 931.03)

The drop was computed from the power of the workload run at the typical
corner. A partition takes 24.29 mW. In run 31 the top takes 172.0 mW, an
estimate, of which 97.1 mW are the four partitions, 61.8 mW the six SRAMs
(13.8 mW from their Liberty and 8 mW each that the sign-off limits add) and
the remaining 13.1 mW the top's own cells.

While the core is idle, the root gates stop the partition clocks. The idle
power bench of run 31, on the netlists and typical parasitics of both levels
from the hand-off views, gives 199.7 mW for the standard cells at full load,
11.9 mW once traffic stops after a commit (5.97%) and 11.9 mW after a core
reset (5.97%), within the target of at most 15%. The SRAMs (9.67 mW
in every window) are not counted in those figures.

Clocks
------

.. list-table:: Clock pins, run 22
   :header-rows: 1

   * - Pin
     - Place
     - Period, func
     - Period, shift
   * - ``clk``
     - west edge, met3, y 1,268.54 um
     - 12.86 ns (77.76 MHz)
     - 50 ns
   * - ``pclk``
     - west edge, met3, y 1,254.94 um
     - 40 ns (25 MHz)
     - 50 ns

The two clocks are asynchronous. ``clk`` enters an H-tree whose cells are
placed by the flow's script and held in place. Two trunk buffers carry it
straight along met5 to the root, a ``clkbuf_16`` at the centre of the four
partition clock pins (x 1,215.78 um, y 1,268.88 um) in the channel north of
the map SRAM. The root drives one head for each of eleven branches: the four
partition gates and the engine gate, and for each of the six ungated top
regions a ``buf_8`` followed by a ``buf_4`` in place of a gate. Every branch
then runs through two ``clkbuf_16`` with the same wire lengths to its tap, so
the taps are matched by construction and not by sizing. Every load on the
wires from the first trunk buffer to the taps, and on the wires of the far
branches (see below), has an antenna diode beside it (``clk_tree_diode_*``,
``clk_slice*_diode``).

.. list-table:: Branch wires of the partitions, run 22 (tree step's log)
   :header-rows: 1

   * - Wire
     - Length (um)
     - Route
   * - head to first buffer
     - 114.2
     - from the root's row to the top or bottom row of the root channel
   * - first buffer to second buffer
     - 1,090.2 to 1,105.6
     - along met5, then down a channel on met4
   * - second buffer to tap
     - 399.5 to 400.4
     - to the partition's met4 clock pin

The inner partition's pin is 248.4 um nearer its channel than the outer one's,
so the inner partition's second buffer sits that far below its pin and both
wires behind it are as long as the outer partition's. A region's branch has
wires of the same lengths, and its tap is placed on a 10 um grid as near the
centre of its registers as those lengths allow.

These wires are given route guides on met5 and met4. In the routed top of run
22 the trunk and the partition branches lie on those layers but for short
drops at the cell pins (at most 28 um of met3 on a wire), while the first
wires of the spine, west, north and south region branches run 584, 558, 134
and 81 um on met3. The far branches' guided wires lie on met4 and met5 but
for less than 1 um of met3, and the net from ``clk_branch_engine_far`` to its
two leaves runs 535 um on met3.

.. list-table:: H-tree of ``clk``, run 22
   :header-rows: 1

   * - Stage
     - Cells
     - Master
     - Lower left (um)
   * - trunk, west strip
     - ``clk_trunk_0``
     - ``clkbuf_16``
     - 30.82, 1,267.52
   * - trunk, west channel
     - ``clk_trunk_1``
     - ``clkbuf_16``
     - 564.88, 1,267.52
   * - root
     - ``clk_root_0``
     - ``clkbuf_16``
     - 1,215.78, 1,272.96
   * - heads of the partition and engine branches (root gates)
     - ``u_gate_slice0.u_cell`` to ``u_gate_slice3.u_cell``,
       ``u_gate_engine.u_cell``
     - ``sdlclkp_4``
     - beside the root, x 1,155.98 to 1,227.74, the partition gates on their
       branch's side
   * - heads of the region branches
     - ``clk_match_<region>_a``, ``clk_match_<region>_b``
     - ``buf_8``, ``buf_4``
     - beside the root, x 1,155.98 to 1,255.80
   * - first branch buffer
     - ``clk_slice0_0`` to ``clk_slice3_0``, ``clk_branch_<region>_0``
     - ``clkbuf_16``
     - near the bottom and top rows of the root channel (y 1,151.92 and
       1,385.84)
   * - second branch buffer, slices 0 and 1
     - ``clk_slice0_1``, ``clk_slice1_1``
     - ``clkbuf_16``
     - west channel, 564.88, 935.68 and 564.88, 685.44
   * - second branch buffer, slices 2 and 3
     - ``clk_slice2_1``, ``clk_slice3_1``
     - ``clkbuf_16``
     - east channel, 1,866.68, 685.44 and 1,867.14, 935.68
   * - second branch buffer, regions
     - ``clk_branch_<region>_1``
     - ``clkbuf_16``
     - between the first buffer and the region's tap
   * - partition taps
     - ``u_slice0/clk`` to ``u_slice3/clk``, met4
     -
     - centres at x 164.68, 413.08, 2,018.48, 2,266.88, all at y 934.32
   * - region taps
     - ``clk_tap_<region>``
     - ``clkbuf_16``
     - see the next table
   * - latency delay cells, below each region tap and ahead of each far
       branch driver
     - ``clk_delay_<region>_<n>``, ``clk_delay_<region>_far_<n>``
     - ``clkbuf_2``
     - beside the driver that they feed
   * - region tree drivers
     - ``clk_drive_<region>``
     - ``buf_12``
     - beside the region's tap
   * - far branch drivers
     - ``clk_drive_engine_far``, ``clk_drive_west_far``
     - ``buf_12``
     - beside the engine and west taps, 1,633.92, 1,373.60 and 653.66,
       1,188.64
   * - engine far branch, split and leaves
     - ``clk_branch_engine_far``, then ``clk_leaf_engine_far0`` (settings
       SRAM 0) and ``clk_leaf_engine_far1`` (settings SRAM 1)
     - ``clkbuf_16``
     - 1,296.74, 486.88, then 972.44, 492.32 and 1,505.12, 489.60
   * - west far branch leaf
     - ``clk_leaf_west_far``
     - ``clkbuf_16``
     - 582.82, 1,795.20
   * - SRAM clock leaves, one for each of the other 10 SRAM clock pins
     - ``clk_sram_<instance>_<pin>``
     - ``clkbuf_16``
     - beside the SRAM, on the parent net of its nearest register's leaf

.. list-table:: Region taps and far branches of ``clk``, run 22
   :header-rows: 1

   * - Tap
     - Registers
     - Lower left (um)
     - Delay cells
     - Clock sinks
   * - ``clk_tap_east``
     - channel between settings SRAMs 1 and 2
     - 1,541.92, 636.48
     - 4
     - 34
   * - ``clk_tap_north``
     - north band
     - 1,432.44, 1,841.44
     - 4
     - 66
   * - ``clk_tap_south``
     - south band
     - 1,282.02, 29.92
     - 4
     - 62
   * - ``clk_tap_spine``
     - around the root
     - 1,713.96, 1,147.84
     - 3
     - 40
   * - ``clk_tap_strip``
     - strip west of slice 0 (the core reset synchroniser)
     - 151.80, 1,814.24
     - 5
     - 2
   * - ``clk_tap_west``
     - west channel
     - 648.14, 1,194.08
     - 3
     - 149
   * - ``clk_tap_west``, far branch
     - ``u_apb_core.counter_clear[0]_reg`` and ``[1]_reg``, north of the
       west channel
     - as the west tap
     - 7
     - 2
   * - ``clk_tap_engine``
     - engine, behind ``u_gate_engine``
     - 1,627.94, 1,379.04
     - 0
     - 892
   * - ``clk_tap_engine``, far branch
     - ``u_engine.word[16]``, ``[28]``, ``[37]``, ``[54]`` and ``[60]_reg``
       beside the data pins of settings SRAMs 0 and 1, and the engine clock
       pins (``clk0``) of those two SRAMs
     - as the engine tap
     - 3
     - 7

Below each region tap, the delay cells and the ``buf_12`` lead to the
region's own tree, whose leaves hold at most 12 sinks within 60 um. The delay
cells bring the mean arrival at the region's registers to that of the
partitions' registers at the slow corner, because a partition's own tree is
about 2 ns deep and a region's far less.

A region's tree spans only the box of the middle 96% of its registers'
coordinates, grown by 100 um on each side, so that a few distant sinks do not
stretch it. The sinks outside that box are driven by a far branch from the
same tap. Its delay cells and ``buf_12`` sit beside the tap, and the
``buf_12`` drives a guided met5 and met4 wire to a ``clkbuf_16`` near the
sinks. Far sinks that lie in groups more than 300 um apart get a leaf for
each group behind that buffer. In run 22 the engine's far branch carries five
word registers at y 490 um and the engine clock pins of settings SRAMs 0 and
1, about 700 um south of the other engine registers, with a leaf beside each
of the two SRAMs. The west far branch
carries the two ``u_apb_core.counter_clear`` registers, about 400 um north of
the rest of the west region. A register that the tree builder hangs on a net
that also drives clock buffers is moved to the nearest leaf of its tree
(``u_engine.word[65]_reg`` in run 22).

The tree builder stops a small region tree at leaves of a few sinks however
far apart they lie. So once the trees are built, each region leaf net whose
pins span more than 300 um, half the perimeter of their box, has its
registers split into groups of at most 100 by 100 um, each behind a
``clkbuf_8`` (``clkbuf_group_N``) beside the group and driven from that leaf
net. In run 31 two leaf nets were split, of the east and west regions,
spanning 568 and 304 um, with 6 and 7 registers in 2 groups each (tree
step's log).

On the placement estimate of the tree step, the mean arrival of every region
and far branch lies between 4.518 and 4.653 ns at the slow corner, against
4.571 ns at the partitions' registers, and between 1.825 and 1.941 ns
against 1.841 ns at the fast corner. The figures of the engine far branch
include two SRAM clock pins and are estimates. The other ten SRAM clock pins
are kept out of the region trees, and each is driven by a leaf buffer of its
own beside the SRAM.

``pclk`` is buffered at its pin (``pclk_pin_0``, ``buf_8`` at 34.50,
1,253.92) and split into two taps, each with a tree of its own:
``pclk_west_0`` in the west strip (34.50, 1,262.08, 68 sinks) and
``pclk_channel_0`` in the west channel (564.42, 1,259.36, 24 sinks).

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

The top's port budgets count from a reference pin, the clock pin of the
top's register that lies nearest the mean arrival of its clock over the top's
own registers at that corner. The SDC of each mode and corner names its pin
(see Views), so the chip's clock tree must account for the latency between
the ``xc_core`` clock pins and that pin. The tables below are written by
``tests/flat_timing/tables.py`` from the flat timing of the hand-off views of
run 22 at all three corners, with the view SDCs and the reset bounds given in
Resets. The latency figures are those of func mode, and shift mode uses the
same tree.

.. list-table:: Reference pins of the port budgets, run 31
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - ``u_engine.free[28]_reg/CLK``
     - ``u_engine.count[1]_reg/CLK``
     - ``u_engine.inverse[17]_reg/CLK``
   * - ``pclk``
     - ``u_apb_port.write_data[4]_reg/CLK``
     - ``u_apb_port.write_data[4]_reg/CLK``
     - ``u_apb_port.write_data[4]_reg/CLK``

.. list-table:: Clock latency, func mode, flat timing, run 31 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Limit
   * - ``clk``, mean arrival at the top's own registers
     - 4.641
     - 2.563
     - 1.709
     -
   * - ``clk`` at the reference pin of the port budgets
     - 4.641
     - 2.563
     - 1.709
     -
   * - ``pclk``, mean arrival at the top's own registers
     - 1.371
     - 0.756
     - 0.501
     -
   * - ``pclk`` at the reference pin of the port budgets
     - 1.378
     - 0.761
     - 0.505
     -
   * - ``clk`` at the four partition taps
     - 2.675 to 2.751
     - 1.452 to 1.505
     - 0.960 to 0.997
     -
   * - ``clk`` at the seven region taps
     - 2.641 to 2.755
     - 1.452 to 1.520
     - 0.962 to 1.013
     -
   * - tap spread over the eleven taps
     - 0.113
     - 0.069
     - 0.053
     - 0.150
   * - partition's mean latency from its clock pin to its registers
     - 2.199
     - 1.248
     - 0.838
     -
   * - ``clk`` at the top's registers
     - 4.650 to 5.066
     - 2.564 to 2.813
     - 1.708 to 1.880
     -
   * - ``clk`` at the partitions' registers
     - 4.729 to 5.088
     - 2.616 to 2.834
     - 1.742 to 1.889
     -
   * - ``clk`` at the SRAM clock pins, estimate
     - 4.600 to 4.966
     - 2.535 to 2.718
     - 1.687 to 1.801
     -
   * - insertion delay, the latest register
     - 5.088
     - 2.834
     - 1.889
     - 6.0
   * - flat skew over every ``clk`` register and SRAM clock pin, estimate
     - 0.489
     - 0.299
     - 0.202
     - 0.8

The mean arrival and the arrival at the reference pins lie midway between
the early and the late arrival, as the sign-off measures them, and the other
figures are late arrivals. The spread of the top's port registers about the
mean arrival is judged by the top's sign-off (at most 0.5 ns for ``clk`` and
1.2 ns for ``pclk`` in func mode) and is not part of the views.

At the slow corner the six region taps, behind the ``buf_8`` and ``buf_4``
heads, arrive at 2.655 to 2.778 ns and the five taps behind root gates at
2.675 to 2.744 ns. The earliest tap is ``clk_tap_south`` and the latest
``clk_tap_strip``, 123 ps apart; at the fast corner the spread is 56 ps.
With every tree wire on met4 and met5 the north tap arrived 0.181 ns before
``clk_tap_strip``, so the tap stage after the repair stage gives the north
branch's second match cell (``clk_match_north_b``) a ``buf_2`` in place of
its ``buf_4``, 0.096 ns later at ``clk_tap_north`` (2.693 ns). The flat skew at both corners
runs from ``u_settings2.u_sram/clk1``, an SRAM clock pin and therefore an
estimate, to the latest register, ``u_apb_core.alarm_clear[9]_reg``. Over
the registers alone the slow corner spans 0.439 ns, from 4.662 to 5.101 ns.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Synchroniser
     - Assertion
     - Release
     - Reaches
   * - ``rst_n`` on ``clk``
     - ``u_core_reset_sync``, two plain flops on ``clk`` in the west strip
     - two ``clk`` cycles after the pin falls
     - two ``clk`` cycles after the pin rises
     - every ``clk`` register as a synchronous reset, and the partitions as a
       registered input (``rst_n``)
   * - ``rst_n`` on ``pclk``
     - ``u_apb_port.u_ready_sync``, a first flop that the pin clears at once
       and that samples the synchronised core reset, and a plain second flop
       (``core_ready``)
     - ``core_ready`` falls on the first or second ``pclk`` edge after the
       pin falls
     - ``core_ready`` rises two ``pclk`` edges after the synchronised core
       reset rises
     - the APB state machine through ``core_ready``. After a core reset the
       core side takes no access until it has seen ``core_ready`` low
       through ``u_apb_core.u_port_ready_sync`` and then, three ``clk``
       edges on or later, the request low, so that an access set up on the
       first edge after a ``pclk`` stop that spans the reset is not
       performed, however the two synchronisers resolve. The core reset
       leaves the answer registers (``response_data``, ``response_error``)
       as they are, so an access answered before the reset acted ends with
       its own answer or with PSLVERR
   * - ``presetn``
     - ``u_apb_port.u_reset_sync``, two flops on ``pclk`` with asynchronous
       clear
     - at once
     - two ``pclk`` cycles after the pin rises
     - the APB side of the bridge

``clk`` must run while ``rst_n`` is low, for at least 16 cycles, because the
core reset is synchronous. The two resets are independent and can be
released in either order. Both pins are timed as asynchronous inputs with a
6.4 ns budget and no hold or removal check. A bound of 12.86 ns runs from
each pin to its synchronisers alone: from ``rst_n`` to
``u_core_reset_sync.first_reg/D`` and
``u_apb_port.u_ready_sync.first_reg/RESET_B``, and from ``presetn`` to the
``RESET_B`` pins of ``u_apb_port.u_reset_sync``. Without those end points the
bound would also end at the antenna diodes on the ``rst_n`` net. The clear of
``u_ready_sync.first_reg`` is asynchronous to ``pclk``, so its one load is the
second stage. When the pin rises, that flop samples the synchronised core
reset, which is still low for two ``clk`` edges, so it stays low whether or
not removal is met.

The flow places ``u_core_reset_sync`` at the north end of the west strip and
the ``rst_n`` input buffer beside its pin. In run 31 the bound to
``u_core_reset_sync.first_reg/D`` has +0.655 ns of slack at the slow corner,
and the recovery check from ``rst_n`` at ``u_ready_sync.first_reg/RESET_B``
+1.680 ns.

The APB accesses around a core reset behave as the Pikake-XC switch core
interface gives under Resets. The map is not reset, so software writes all
384 map words before the first commit. After a core reset both pages are
invalid, and ``egress_data`` carries traffic only once a fill has completed
and the swap has happened at a frame start.

After ``presetn`` rises, the first access waits with ``apb_pready`` low until
the ``clk`` side is idle and is then performed normally. An APB reset alone
leaves traffic, the pages and a running fill untouched.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 20 MHz (50 ns) and the root
gates pass ``clk`` through their test enable. Each chain holds registers of one
clock only. The engine's gated flops share the top's ``clk`` chains without
lockup latches, because every one of them takes the rising edge. The twelve
synchroniser flops (``u_apb_core.u_request_sync``,
``u_apb_core.u_port_ready_sync`` and ``u_core_reset_sync`` on ``clk``,
``u_apb_port.u_ack_sync``, ``u_ready_sync`` and ``u_reset_sync`` on ``pclk``)
are plain flops and on no chain.

.. list-table:: Scan chains, run 29
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Begins
     - Ends
   * - ``4N`` to ``4N + 3``, chains 0 to 3 of partition N
     - ``clk`` through ``u_gate_sliceN``
     - 1,256
     - ``scan_in[4N + c]`` on the south edge, directly below the partition's
       ``scan_in[c]``, then through the c-th quarter of its flops from west
       to east, south to north, turning at every row
     - the partition's ``scan_out[c]`` in its north row, then
       ``scan_out[4N + c]`` on the north edge directly above it
   * - 16
     - ``clk``
     - 417
     - ``scan_in[16]``, west edge, then ``u_apb_core.map_write_data[25]_reg``
     - ``u_apb_core.map_write_data[19]_reg``, then ``scan_out[16]``, west edge
   * - 17
     - ``clk``
     - 417
     - ``scan_in[17]``, west edge, then ``u_apb_core.alarm_clear[9]_reg``
     - ``u_apb_core.response_data[16]_reg``, then ``scan_out[17]``, west edge
   * - 18
     - ``clk``
     - 417
     - ``scan_in[18]``, west edge, then ``u_control.alarm[5]_reg``
     - ``u_apb_core.counter_clear[1]_reg``, then ``scan_out[18]``, west edge
   * - 19
     - ``pclk``
     - 86
     - ``scan_in[19]``, west edge, then ``u_apb_port.address[0]_reg``
     - ``u_apb_port.address[1]_reg``, then ``scan_out[19]``, west edge

Chains 16 to 18 take the top's ``clk`` flops in three bands from south to
north, each in nearest-neighbour order from its pin, and chain 19 takes the
APB side's flops. The 20 chains hold 21,433 flops, 5,024 in each partition
and 1,337 in the top. In run 31 a shift of 1,320 bits through all 20 chains
at once on the final databases of both levels passed.

The top's shift SDC holds only the root gates' test enables and times
``scan_en`` as an input with the shift budget of the other ports (see Port
budgets), so its fan-out to every scan enable of both levels is timed in the
flat timing. The table below is written by ``tests/flat_timing/tables.py``
from the flat timing of run 31's views.

.. list-table:: Shift mode, flat timing, run 31 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup slack, worst
     - +0.655
     - +3.299
     - +4.358
   * - hold slack, worst
     - +0.528
     - +0.215
     - +0.100
   * - ``scan_en``, setup slack
     - +18.522
     - +23.374
     - +25.385
   * - ``scan_en``, hold slack
     - +2.411
     - +1.371
     - +0.877
   * - ``scan_in[0]`` to ``[15]``, setup / hold slack
     - +26.674 / +1.198
     - +28.157 / +0.531
     - +28.669 / +0.333
   * - ``scan_in[16]`` to ``[19]``, setup / hold slack
     - +25.492 / +1.204
     - +27.348 / +0.570
     - +28.115 / +0.361
   * - ``scan_out[0]`` to ``[15]``, setup / hold slack
     - +27.268 / +1.426
     - +28.397 / +0.720
     - +28.860 / +0.437
   * - ``scan_out[16]`` to ``[19]``, setup / hold slack
     - +25.691 / +1.543
     - +27.538 / +0.794
     - +28.242 / +0.490

.. list-table:: Earliest ``scan_en`` at the partitions, shift mode, flat timing, run 31 (ns)
   :header-rows: 1

   * - Corner
     - From the partition's mean clock
   * - slow
     - +3.341
   * - typical
     - +1.940
   * - fast
     - +1.327

The worst setup path of shift mode at the slow corner runs from ``scan_en``
to a scan enable in the north part of slice 2
(``u_slice2/g_stage[9].g_skew.skew_q[0][133]_reg/SCE``). At the typical and
fast corners it is the 12.86 ns bound from ``rst_n`` (see Port budgets). The
worst hold path of both modes at every corner is the hold of an
``ingress_data`` port into slice 0 (``u_slice0/ingress_q[167]_reg``).

Port budgets
------------

Every budget is an input or output delay counted from the reference pin of
its clock, the register nearest the clock's mean arrival at the level's
registers (see Clocks). The top's budgets are given by the
specification. The partition's are derived from them in the specification,
Timing budgets, because every partition input and output is registered. In
shift mode every port of both levels has 20 ns (0 ns minimum), and the resets
keep 6.4 ns.

The slacks below were timed by port group in the flat timing of the hand-off
views of run 31, in func mode with both clocks propagated, and written by
``tests/flat_timing/tables.py``. A path through a partition pin also crosses
the top's wiring, so its slack shows whether the split between the two
budgets holds.

.. list-table:: Top ports, func mode, flat timing, run 31
   :header-rows: 1

   * - Ports
     - Clock
     - Max (ns)
     - Min (ns)
     - Setup slack, slow / typical / fast (ns)
     - Hold slack, slow / typical / fast (ns)
   * - ``ingress_data`` (in)
     - ``clk``
     - 6.4
     - 0.0
     - +2.696 / +4.384 / +4.987
     - +0.993 / +0.429 / +0.270
   * - ``frame_start`` (in)
     - ``clk``
     - 5.8
     - 0.0
     - +1.050 / +3.623 / +4.728
     - +1.866 / +1.031 / +0.620
   * - ``rst_n`` (in)
     - ``clk``
     - 6.4, bound 12.86
     - not checked
     - +0.655 / +3.299 / +4.358
     - not checked
   * - ``egress_data`` (out)
     - ``clk``
     - 6.4
     - 0.0
     - +3.859 / +4.915 / +5.346
     - +1.379 / +0.689 / +0.416
   * - ``alarm_*`` (out)
     - ``clk``
     - 5.1
     - 0.0
     - +4.740 / +5.956 / +6.456
     - +1.288 / +0.696 / +0.447
   * - ``apb_*`` inputs
     - ``pclk``
     - 18.0
     - 0.0
     - +16.660 / +18.827 / +19.899
     - +1.451 / +0.676 / +0.425
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (out)
     - ``pclk``
     - 18.0
     - 0.0
     - +20.038 / +20.814 / +21.096
     - +0.903 / +0.433 / +0.258
   * - ``presetn`` (in)
     - ``pclk``
     - 6.4, bound 12.86
     - not checked
     - +5.225 / +5.753 / +5.977
     - not checked
   * - ``scan_in[0]`` to ``[15]`` (in)
     - ``clk``
     - 6.4
     - 0.0
     - +3.134 / +4.617 / +5.129
     - +1.198 / +0.531 / +0.333
   * - ``scan_in[16]`` to ``[19]`` (in)
     - ``clk``, ``pclk`` (19)
     - 6.4
     - 0.0
     - +1.952 / +3.808 / +4.575
     - +1.204 / +0.570 / +0.361
   * - ``scan_out[0]`` to ``[15]`` (out)
     - ``clk``
     - 6.4
     - 0.0
     - +3.728 / +4.857 / +5.320
     - +1.426 / +0.720 / +0.437
   * - ``scan_out[16]`` to ``[19]`` (out)
     - ``clk``, ``pclk`` (19)
     - 6.4
     - 0.0
     - +2.199 / +3.998 / +4.702
     - +1.543 / +0.794 / +0.490

``scan_en`` is held at 0 by case analysis in func mode, so it has no path
there. The ``rst_n`` row is the recovery check of
``u_apb_port.u_ready_sync.q_reg`` under the 12.86 ns bound. At the slow corner
it is the worst setup slack of the flat timing in func mode (+0.636 ns), and
the worst path between ``clk`` registers ends at
``u_engine.inverse[15]_reg/D`` from ``u_engine.free[31]_reg`` (+0.734 ns). The
worst func setup path at the typical and fast corners is an SRAM read
(``u_map.u_sram/dout0[28]`` to ``u_apb_core.response_data[28]_reg``, +4.062 ns
fast, an estimate). The paths that start or end at an SRAM have a worst setup
slack of +1.202 ns and a worst hold slack of +0.602 ns at the slow corner in
func mode, and +4.062 ns and +0.197 ns at the fast corner, all estimates.

.. list-table:: Partition ports, func mode, flat timing, run 31
   :header-rows: 1

   * - Partition pins
     - Max (ns)
     - Min (ns)
     - Derivation of the max (specification, Timing budgets)
     - Setup slack, slow / typical / fast (ns)
     - Hold slack, slow / typical / fast (ns)
     - Earliest data from the partition's mean clock, slow / typical / fast (ns)
   * - ``ingress_data``
     - 8.0
     - -0.20
     - top ingress budget 6.4 ns plus 1.6 ns from die edge to partition edge
     - +2.696 / +4.384 / +4.987
     - +0.993 / +0.429 / +0.270
     - -0.061 / -0.058 / -0.038
   * - ``settings_data``, ``settings_valid``
     - 8.0
     - 0.0
     - capture register at the SRAM read port, across the die in one cycle
     - +5.933 / +9.030 / +10.268
     - +1.722 / +0.882 / +0.552
     - +0.848 / +0.446 / +0.287
   * - ``counter_select``, ``counter_clear``
     - 8.0
     - 0.0
     - top registers in the spine
     - +6.262 / +9.217 / +10.419
     - +1.695 / +0.779 / +0.475
     - +0.586 / +0.272 / +0.162
   * - ``rst_n``
     - 8.0
     - 0.0
     - top register in the west strip
     - +1.195 / +6.369 / +8.537
     - +7.860 / +4.288 / +2.828
     - +7.243 / +3.995 / +2.652
   * - ``egress_data``
     - 8.0
     - 0.0
     - 1.6 ns of top wiring ahead of the 6.4 ns egress budget
     - +3.859 / +4.915 / +5.346
     - +1.379 / +0.689 / +0.416
     - output
   * - ``counter_data``
     - 8.0
     - 0.0
     - top registers in the spine
     - +3.274 / +7.663 / +9.547
     - +2.742 / +1.309 / +0.761
     - output
   * - ``alarm_settings``, ``alarm_parity``
     - 8.0
     - 0.0
     - top registers in the spine
     - +3.375 / +7.658 / +9.403
     - +2.279 / +1.127 / +0.661
     - output
   * - ``scan_in``
     - 8.0
     - -0.20
     - top pin on the south edge below the partition pin, about 75 um of wire
     - +3.134 / +4.617 / +5.129
     - +1.198 / +0.531 / +0.333
     - -0.037 / -0.047 / -0.032
   * - ``scan_out``
     - 8.0
     - 0.0
     - top pin on the north edge above the partition pin, about 75 um of wire ahead of the test output's 6.4 ns budget
     - +3.728 / +4.857 / +5.320
     - +1.426 / +0.720 / +0.437
     - output

The partition alone meets its budgets. Its own sign-off, with the budgets
above on every port, gives these slacks.

.. list-table:: Partition sign-off against its budgets, run 20 (ns)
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
   * - LEF abstract (outline, pins, obstructions; each input pin of the
       partition and each signal pin of the top with the gate, diode and
       partial metal side area behind it)
     -
   * - Liberty
     - slow (``ss_100C_1v60``), typical (``tt_025C_1v80``), fast
       (``ff_n40C_1v95``)
   * - Verilog netlist
     -
   * - SPEF, extracted with the kit's rules for the corner
     - slow, typical, fast
   * - SDC
     - ``func`` and ``shift``, each at slow, typical and fast
       (``LEVEL_MODE_CORNER.sdc``)

The partition's abstract gives each input pin ``ANTENNAGATEAREA`` and, where
the partition has a diode on the pin's net, ``ANTENNADIFFAREA``, from its
routed layout (``flow/slice_pin_antenna.py``). Each input pin also carries the
side area of the partition's own wire on its net as
``ANTENNAPARTIALMETALSIDEAREA`` on each of met1 to met4, because a wire that
lands on the met2 pin joins that wire in the merged layout and both charge the
same gates. The top's antenna check gives each partition input the gate area
less the share of the ratio that the partition's wire takes on its worst
layer from met2 up, at the limit that the pin's diode area gives, and never
less than a hundredth of the gate area. Where the partition's wire takes nine
tenths of the ratio or more (14 input pins), the top places a diode one row
outside the partition's edge beside the pin, and the share is figured with
that diode's area. The top's abstract gives each signal
pin the gate and diode area behind it in the routed top, with a partition's
own area where a port feeds a partition pin directly
(``flow/core_pin_antenna.py``), and the side area of the top's own wire on
each of met1 to met5, with the partition's wire added where the port feeds a
partition pin. An output pin carries the diode area of its driver and of any
diode on its net. Three ports reach no cell after synthesis
(``apb_paddr[1:0]`` and ``apb_penable``) and carry no area.

The top's GDS, as the flow merges it, contains the layouts of the partitions,
the SRAMs and the standard cells. Any view of the top that
times a path through an SRAM takes the SRAMs' typical view at every corner,
so those arcs are estimates.

The SDC of a mode and corner is the committed SDC of the mode, resolved on
the level's final database as the sign-off session of that corner resolves
it (``flow/views_sdc.tcl``). Every port budget is a plain
``set_input_delay`` or ``set_output_delay`` against a named clock and
reference pin, and the reference pin can differ by corner (see Clocks). The
comments, and with them the reason for every timing exception, are kept. A
view SDC calls only commands of the SDC standard and sources no file, so it
can be read without the sign-off's procedures. ``make views`` refuses a view
SDC that holds any other command, then times each level's final database with
each view SDC in a session that has none of those procedures. Its worst setup
and hold slack must equal those of the committed SDC, read the sign-off's way
in the same session, within 1 ps. On the databases of run 31 all 24 figures
of both levels agree to within 0.001 ps.

For timing across both levels, read both netlists and link the top, then read
the top's SPEF and the partition's SPEF on each instance. The partition's
Liberty is not read in that case. The top's view SDC of the mode and corner
is read as it is, with no other file.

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
    read_sdc <xc_core SDC of the mode at the corner>
    set_propagated_clock [all_clocks]

The project's flat timing reads the two levels the same way.

Open items
----------

Both levels give SIGNOFF PASS in run 31 with the release bars: ``xc_slice``
passes 29 checks and ``xc_core`` 31 checks, antenna, clocks, electrical, drc,
LVS, IR drop and levels among them. The top's antenna check gives each
partition input the partition's gate area less what the partition's own wire
on that net takes of the side-area ratio, and a diode stands beside each
input where that wire takes nine tenths or more (see Views). The top SDCs
give the SRAM clock pins both a setup and a hold uncertainty. The top's
repair stage after routing converged in its fourth round, with no pin over a
slew or capacitance limit, no antenna net, no router marker and no H-tree
wire moved at its last extraction. The GDS stream fills each nitride poly cut
gap under 0.27 um that two abutting cells bound, as the kit's rule asks (one
on the top of run 31, none in the partition). Flat timing across both levels
passes setup, hold, tap spread, insertion delay and flat skew at both corners
in both modes (see Clocks, Scan and Port budgets).

No flat antenna measurement of the merged GDS was run. For the two nets into
``u_slice3`` that broke the side-area ratio in the merged GDS of release 1.3,
the top's wire on run 31 added to the partition's own share gives 525.5 on
met2 for ``ingress_data[60]``, whose driver is joined on met1 (limit 2956),
and 398.0 on met3 and 431.9 on met4 for ``ingress_data[183]``, whose diode
beside the pin is joined (limits 2774 and 3130). These are estimates.

The sign-off's pending list holds the testbench's known gap and the mutants
that no port can show, which are listed below with the reason for each.

.. list-table:: Open items, run 31
   :header-rows: 1

   * - Pending row
     - Reason
   * - ``bench_gap_clear_meets_increment``
     - A counter clear that meets an increment is checked as a bound on the
       count after the clear, not as exactly 1. Neither the edge on which a
       clear acts nor the edge on which an egress parity error is counted
       shows at a port, and a clear that wins over an increment on its own
       edge reads the same as one that acts an edge later.
   * - ``mutant_slice_settings_error_reset``
     - The partition's settings error flag without its reset differs only if
       a settings parity error is found on the last partition edge of a core
       reset. The first reset edge clears every valid bit, the gates stay open
       through the reset and a core reset lasts at least 16 cycles.
   * - ``mutant_apb_request_dropped``
     - The mutant differs only if the request falls and rises again between
       the two ``clk`` edges of a map read. After an APB reset the ``pclk``
       side raises a new request no sooner than its two-cycle reset release
       and the acknowledge synchroniser allow, over 4 ``pclk`` cycles later.
   * - ``mutant_engine_busy_stuck``
     - The engine clock gate stays open while the engine is idle. An idle
       engine keeps phase IDLE and its SRAM selects high and only steps its
       own cycle counters, which every start clears. Only the gate's ``GATE``
       pin differs, and the testbench does not probe inside the design.
   * - ``mutant_engine_clock_busy_inverted``
     - The engine clock gate also opens while the engine is idle, and a fill
       keeps it open through the fill busy terms anyway. As with
       ``mutant_engine_busy_stuck``, an idle engine with a running clock
       changes no port.
