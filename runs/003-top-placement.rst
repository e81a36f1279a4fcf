Top-level floorplan and placement
=================================

The first top floorplan made the partitions full-height columns of 1,800 um
core height and reached only 1.19:1 (2,322.54 x 1,957.76 um). The partition
outline is now derived from the areas instead: the top's cells and SRAMs
(69,155 + 1,238,101 um2) at 44% plus four partitions at 48% give 4.541 mm2,
which at 1.3:1 is 1,869 um high. Less the top core margin and the pin bands
at both ends, the partition core is 629 rows (1,710.88 um) high and
217.12 um wide.

================================ ============================================
Item                             Value
================================ ============================================
die                              2,430.64 x 1,868.64 um (4.542 mm2, 1.301:1)
partition die                    228.16 x 1,721.76 um, 47.9% at the floorplan
partition channels               20.24 um
SRAM column channel              64.4 um
top utilization at floorplan     44.0% of the die less the partitions
top cells after placement        186,266 um2 with taps and buffers (47.9%)
================================ ============================================

The settings SRAMs 0 to 2 read toward the south band, which carries stages 1
to 5 to the partitions, and SRAMs 3 and 4 toward the north band. The map SRAM
reads into the channel that holds the engine.

Timing-driven global placement stopped with RSZ-2008 while rebuffering a
capture register's fan-out, so the top is placed for wire length and repaired
afterwards. The stock repair left the counter read path at -0.87 ns; a second
``repair_timing`` with the move order ``unbuffer,sizeup,buffer`` closed it.

Placed timing, ideal clocks and estimated parasitics (ns):

======== ====== ============ =========== ============ ===========
Level    Mode   Setup slow   Hold slow   Setup fast   Hold fast
======== ====== ============ =========== ============ ===========
xc_slice func   +1.40        +0.70       +3.16        +0.17
xc_slice shift  +26.54       +0.20       +28.30       +0.02
xc_core  func   +0.152       +0.070      +3.707       -0.005
xc_core  shift  +1.290       +0.070      +6.272       -0.005
======== ====== ============ =========== ============ ===========

The top's worst setup path runs inside the looping engine:

::

   Startpoint: u_engine.loop_input[1]_reg
   Endpoint: u_engine.current[4]_reg
      2.613 ^ _09629_/Y (sky130_fd_sc_hd__a222oi_1)
      2.912 ^ wire3163/X (sky130_fd_sc_hd__clkbuf_1)
      ...   twenty more wire repeaters
   slack (MET) 0.152

Twenty repeaters in series show that the engine's cells are spread over the
spine: the word register drives all five settings SRAMs, which sit in three
rows, and wire-length placement pulls the engine toward them. A placement
region for the engine beside the map SRAM, with the write data registered
again at each settings SRAM (the 192-cycle schedule has idle cycles for it),
would remove these repeaters. The path meets timing as it is, so neither was
done in this run.

The partition's worst paths are the stitched scan outputs (+1.40 ns), whose
output buffers stayed where global placement put them before stitching. The
hold misses of -0.005 ns are removal checks of the APB reset synchroniser
with ideal clocks, left to hold repair after the clock tree.

Not run: clock trees, global routing, and timing with extracted parasitics.
