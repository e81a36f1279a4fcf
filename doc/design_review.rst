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
