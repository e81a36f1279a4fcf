Design review
=============

The plan was reviewed before design work by passes that worked concrete cases
through it: ordinary operation, limits with errors and mode changes, and the
budgets. A second pass over the plan and the requirements added cases S1 to
S5. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run or flow run that
covers it. Testbench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A commit whose map selects one input on two equipped outputs stops the
       fill. With no swap armed, a refusal that lasts "until the swap" never
       ends, and only a core reset recovers. A missing frame start with a
       swap armed locks the control plane the same way.
     - serious
     - The refusal also ends when the fill stops on an error. A cancel stops
       a fill or disarms a swap. The shadow page is invalid from the start of
       a fill.
     - ``errors``: duplicate map, status read, corrected entry, second
       commit, swap, traffic checked throughout; armed swap without frame
       start, cancel, new commit.
   * - R2
     - No partition clock runs during a core reset, so after power-up the
       partition alarms stay unknown and after a reset in mid-traffic the
       partition counters keep their counts.
     - serious
     - Every partition gate is on while the synchronised core reset is
       asserted and for 4 cycles after its release.
     - Four-state reset simulation; ``resets`` and ``faults``: counters
       and alarms read 0 right after a reset in mid-traffic; every run:
       partition clocks seen at egress through each core reset (from cycle
       24 at power-on) and the 4 cycles after its release.
   * - R3
     - From an idle page, a fill that ends just before a frame start flips
       the page before the registered gate enable lets the partition clock
       run, so slot 0 of the new page is lost with no alarm.
     - serious
     - Partition branches run from the commit until the fill stops or its
       swap has happened.
     - ``swap``: fill ending in the cycles around a frame start, slot 0
       checked on every equipped output; every run: partition clocks seen
       at egress through each fill, and from the commit to a planned flip
       and 24 cycles after it.
   * - R4
     - An upset in the engine's working registers writes a wrong element bit
       under good parity, and a slot counter upset fetches another slot's
       word with good parity.
     - serious
     - The engine passes the input numbers through the new word and compares
       with the completed permutation before writing. Each word carries its
       page and slot.
     - Mutants in the engine and the slot counter; ``errors`` for the error
       status that inputs can provoke.
   * - R5
     - Partition taps drive about 5,000 flops through several buffer levels,
       top taps a few hundred in one level, so the top's registers lead the
       partitions' by about 1 ns against the 0.8 ns skew limit.
     - serious
     - Every top region's tree is built to the partitions' measured
       tap-to-flop latency within 0.3 ns, with the SRAM clock pins as sinks.
     - Tap-spread and flat-skew scripts on the routed top; flat timing at
       the slow and fast corners.
   * - R6
     - All 288 lanes cross the partition's centre line in a middle stage, and
       one stage band holds too few met3 tracks.
     - serious
     - Stage bands are sized from their own cut counts, and the ingress and
       align bands are packed densely.
     - Partition global route: congestion by stage band in the run records.
   * - R7
     - A core reset just before the edge that captures a map write resets part
       of the address while the write enable still selects a write, so a good
       entry lands on another output.
     - minor
     - Registers that drive SRAM pins take no asynchronous reset.
     - ``resets``: core reset during a map write, whole map read back.
   * - R8
     - At the cut between slice 1 and the spine the north band would carry
       220 to 275 wires in about 70 um.
     - minor
     - West-edge routes run on met5 over slices 0 and 1, and the bands keep
       the settings and counter buses.
     - Top global route: congestion at the band mouths.
   * - R9
     - After a core reset nothing is equipped, but the settings read goes on
       from unwritten SRAM and takes about 10% of full-load power.
     - minor
     - While the active page is invalid or idle, the read ports are
       deselected and the capture registers hold.
     - Idle-ratio script with idle reached by commit and by reset.
   * - R10
     - Driving the SRAM address from the slot counter's next state would save
       one align rank and one cycle of latency.
     - minor
     - Not adopted. The frame-start path would then end on SRAM address
       pins, and the latency of 13 cycles at nine ranks meets the limit.
     - Latency figure of ``workload``.
   * - R11
     - The 6.4 ns output budget seemed to leave only about 5.1 ns for
       insertion delay at the egress registers.
     - none
     - No fault: port budgets count from the mean clock arrival at the port
       registers.
     - Sign-off ``sdc`` and ``clocks`` checks.
   * - S1
     - A core reset that falls just before the edge that loads the map SRAM
       pin registers changes the registers that feed them at different times,
       so a write can land on another word. Simulation and timing of the
       release both miss it.
     - serious
     - The core reset is synchronised on assertion as well as release and is
       a synchronous reset for every ``clk`` register, so every SRAM pin
       changes on one edge.
     - ``resets``: reset during a map write, map read back; structure of the
       reset synchroniser in sign-off ``crossings``.
   * - S2
     - The tag was compared with the address that the slot counter itself
       produced, so a stuck counter bit fetched another slot's word whose
       tag matched.
     - serious
     - A second slot counter and page select, driven from frame start and the
       swap control and kept apart in synthesis, supplies the expected
       address.
     - Mutants in either counter; ``faults`` flips tag bits in the SRAM
       model and sees the address alarm, and every other run checks that
       it stays clear.
   * - S3
     - One tag in one SRAM cannot see an address fault of the other four, and
       one parity bit per stage misses an even number of wrong bits.
     - serious
     - SRAMs 0 to 3 each hold a 3-bit address check of ``{page, slot}`` and
       SRAM 4 the full tag. All five are compared on every valid read.
     - Model self-check of the check code (every one- and two-bit address
       difference); ``faults`` flips each SRAM's check bits in turn.
   * - S4
     - A cancel decoded on the edge of the flipping frame start could flip
       the page onto a page that the cancel marks invalid, and all traffic
       stops.
     - serious
     - The cancel wins: the page does not flip, the shadow page becomes
       invalid, and STATUS.SWAP_DONE shows that no swap happened.
     - ``frames``: cancel swept over the cycles around the flipping frame
       start; ``edges``: cancel on the edge of the flipping frame start, and
       a frame start on the edge before a cancel.
   * - S5
     - Parity generated after the route check lets an upset in between write
       a wrong bit under good parity.
     - serious
     - Parity is generated into the word register before the route check,
       and the checked register is the one written.
     - Mutants in the engine's word register.

Closure review
--------------

A review of the first complete sign-off of the top (run 17) worked its
misses back to the plan and the flow. Each row gives the failing case, the
fix now in the specification or the flow, and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The partition's 8.0 ns output budget assumes a top register in the
       spine, but the scan outputs of slices 2 and 3 crossed 2.6 mm of top
       wiring to the west edge, where the test outputs keep the 6.4 ns
       egress budget (``scan_out[11]`` at -0.295 ns).
     - serious
     - The pins of the chains that pass through partition ``k`` lie on the
       south and north edges directly below and above the partition's own
       scan pins, so their top wire is about 75 um and the 8.0 ns budget
       holds. The budget table gives the scan ports their own row.
     - Sign-off slack of the top and flat timing (runs 20 to 22); floorplan check
       with a case that puts ``scan_out[9]`` back on the west edge.
   * - C2
     - The H-tree was balanced by shrinking the earliest branch's buffer at
       the slow corner. The four branches had 1,150, 900, 700 and 950 um of
       wire, both channel buffers of a pair sat in one channel, the root
       lay about 100 um east of the taps' centre and the gates were placed
       in name order, so the taps spread 236 ps at the slow corner and 87 ps
       at the fast one.
     - serious
     - The root sits at the centre of the partition clock pins, every branch
       has the same head, the same two ``clkbuf_16`` and the same wire
       lengths (the inner partitions' channel buffers sit below their pins
       by the difference of the pin distances), each gate on its branch's
       side, and the sizing loop is gone.
     - Flat tap spread at both corners (runs 20 to 22); branch lengths in the tree
       step's log.
   * - C3
     - The tap spread counted the four partition clock pins only, while the
       region taps sat behind their latency delay cells.
     - serious
     - Every tap is measured: the four partition pins and the seven
       ``clk_tap_<region>`` buffers of the top regions and the engine. The
       delay cells sit below each region's tap, ahead of the buffer that
       drives its tree.
     - Flat timing, with a case that renames ``clk_tap_north`` and must
       fail on that tap alone (runs 20 to 22).
   * - C4
     - The 1.28 mm wire from the buffer beside the root to the west strip
       region ran on met1 to met4 with 63 antenna diodes and set the
       2.406 ns slew and the 6.065 ns insertion delay.
     - serious
     - The strip region has a branch of its own from the root, like every
       other region, with route guides on met5 and met4 and a diode at each
       load of the tree placed before global routing.
     - Sign-off electrical and flat insertion delay (runs 20 to 22); drc of the
       top (runs 20 to 22).
   * - C5
     - SRAM clock pins joined the nearest register's leaf after the tree was
       built, and leaves of six sinks along the SRAMs reached 287 ps at the
       typical corner.
     - serious
     - Each SRAM clock pin gets a leaf buffer of its own, a copy of its
       nearest register's leaf on the same parent net, and region leaves are
       clustered by span (12 sinks within 60 um). Run 21 still left 34 clock
       pins over 150 ps and a flat skew of 0.958 ns, from five engine
       registers and two SRAM clock pins 700 um south of the engine tree's
       other sinks and two west registers 400 um north of theirs; those sinks
       now take branches of their own from their region's tap, and a
       register that the tree builder hangs on a branch net moves to a leaf.
     - Sign-off ``clocks`` at the typical corner and flat skew (runs 20, 21
       and 22).
   * - C6
     - Long unbuffered top wires took antenna diodes, and repair strung weak
       repeaters along them.
     - serious
     - Repeaters on the top are at least ``buf_4`` from the tree step on,
       wires are cut at 500 um, and the single-size ``a222oi_1`` gates of the
       counter read each drive one ``buf_4``, since their own slew made
       repair lay up to 64 buffers behind each of them (run 20a).
     - Sign-off electrical and antenna of the top (runs 20 to 22).
   * - C7
     - ``scan_en`` was held by case analysis in both modes, so its fan-out
       was timed in neither.
     - minor
     - The top's shift SDC holds only the root gates' test enables and times
       ``scan_en`` as an input with the 20 ns budget. The partition keeps
       its shift SDC: with ``scan_en`` timed, its rebuild in run 20 left 94
       router markers after the antenna round, while the run 17 layout
       timed with ``scan_en`` free passed (setup +1.872 ns, hold +0.069 ns).
     - Sign-off timing of the top in shift (runs 20 to 22); the partition's shift
       timing with ``scan_en`` free on run 17's layout.
   * - C8
     - Stale statements: a single nominal RC for both corners in the flat
       check, every clock net on met3 to met5, every step of the rebuild
       passed, and the idle ratio on slow-corner parasitics with the typical
       Liberty.
     - minor
     - Each is corrected, and the idle ratio reads the typical SPEF of both
       levels from the hand-off views.
     - Idle power ratio on the views (runs 20 to 22).
   * - C9
     - The flat setup miss at the slow corner (-0.429 ns) was not named.
     - minor
     - It was ``u_slice2/g_stage[9].g_skew.skew_q[0][70]_reg`` to
       ``scan_out[10]``, the same test output path as C1, and goes with it.
     - Flat timing (runs 20 to 22).
