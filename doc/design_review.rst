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

Hand-off review
---------------

A read of release 1.0 (run 22) as an integrator receives it found faults in
the hand-off views and in figures and margins that the next change on the
routed top would lose. Each row gives the failing case, the fix and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The view SDCs sourced the sign-off's procedures and picked their
       reference register when read, from whatever design was loaded, so
       the views did not stand alone and flat timing counted the port
       budgets from another register than the top's sign-off.
     - serious
     - ``make views`` writes an SDC for each level, mode and corner with
       the budgets resolved against the reference pin that the final
       database gives at that corner, keeps the committed SDC's reasons,
       and times each one in a session without the sign-off's procedures
       against the committed SDC, within 1 ps. Flat timing reads the top's
       view SDC of its mode and corner.
     - ``make views`` and its case with a ``source`` line; flat timing
       (run 23).
   * - H2
     - The top's abstract carried no antenna areas on its 2,445 signal
       pins.
     - serious
     - Each pin of the abstract carries the gate and diode area behind it
       in the routed top, a partition's own area where a port feeds a
       partition pin. A port that reaches no gate fails the step.
     - ``make views``; ``check-cases`` with a floating port (run 23).
   * - H3
     - Four region branches and the engine's far split ran 81 to 584 um on
       met3. The antenna round of the route stage writes fresh global
       routes for every net, so the tree's guides were lost before the
       second detailed route.
     - serious
     - The guides are laid again after that round and ahead of the repair
       stage's detailed route, and the far split carries a first leg for
       each leaf. The met5 straps lie on the met5 tracks, which leaves three
       usable tracks in each gap between them (two when they lay 0.34 um off
       the grid), each met5 leg's guide spans five gcells with the met4
       guides at its ends across the same rows, and the global router gives
       signals no met5 capacity along those rows. ``check-core-routed``
       holds every tree wire to 15 um a pin below met4 on the final
       database, and passes from run 29 on.
     - ``check-core-routed`` and its case with one tree wire moved to met3
       (run 23b).
   * - H4
     - The tap spread of run 22 was 133 ps against 150 ps. Slice 1's two
       branch wires carried 44 and 24 fF more than those of slice 2, its
       mirror image, from coupling to long signal wires in the west channel
       and from 37 um of met1 and met3 at its ends.
     - serious
     - Open. The trace is in the run 23 record. Neither twice the spacing on
       the tree (dropped by the global router under congestion) nor
       met4-met5 clock layers (global routing did not converge) could be
       kept; the report stage now lists every tap at both corners on
       extracted parasitics. Run 23b reads 109 ps slow and 57 ps fast, run
       24 92 ps and 51 ps, run 28 104 ps and 53 ps. Run 29, with every tree
       wire on met4 and met5, read 181 ps slow (``clk_tap_north`` 2.597 ns
       to ``clk_tap_strip`` 2.778 ns), and a tap stage after the repair
       stage gives the north branch's second match cell a ``buf_2``, which
       leaves 123 ps slow and 56 ps fast.
     - Flat timing and the report stage's tap list (runs 23b and 24).
   * - H5
     - The repair stage took a round when the worst slack did not go
       below zero, so a positive slack could fall to zero, and a tree wire
       that the router moved was only listed.
     - serious
     - The stage refuses a result that moves a wire of the h-tree or of a
       far branch, or that lowers a positive slack at either corner by
       more than 20 ps, and writes why.
     - ``check-eco-cases`` with a moved trunk wire and a slack drop (run 23).
   * - H6
     - The partition's minimum port budgets of 0.5 ns assumed a top register
       behind every input, while ``ingress_data``, ``scan_in`` and
       ``scan_en`` come straight from ports with a minimum of 0.0 ns.
     - serious
     - The minimum budgets follow each input's source (specification,
       Timing budgets): -0.20 ns for ``ingress_data`` and ``scan_in``, whose
       earliest data came 0.077 ns (fast) and 0.156 ns (slow) ahead of the
       partition's mean register clock on the routed top of run 23b, and
       0.0 ns for the register-fed inputs, ``scan_en`` and every output.
       Flat timing measures every partition input's earliest data at both
       corners of both modes and fails one that comes ahead of its budget in
       the partition's view SDC; run 23b's views with the 0.5 ns budgets
       fail it on 354 inputs. -0.25 ns, with a margin of 0.09 ns at the slow
       corner, put a second delay cell on 62 ingress inputs and overflowed
       global routing in the partition's south band (90), and -0.22 ns
       still on 14 (13), so the budget is -0.20 ns.
     - Flat timing with its case of an early ``ingress_data[0]``, and flat
       hold by partition pin group (run 24).
   * - H7
     - The partition never timed ``scan_en``. Its fan-out to 5,024 scan
       enables was a string of 62 slew buffers, 21 ns of the 50 ns shift
       cycle, and the flat shift slack was +0.503 ns.
     - serious
     - The +0.503 ns path was that slow net, not a half-cycle check. The
       partition's shift mode times ``scan_en`` with 28 ns, the 20 ns port
       budget and the top's share of 8 ns, and the placement stage splits
       its loads by location into a tree of 85 buffers (64 leaves of up to
       79 loads) ahead of slew repair, 178 cells fewer than the string. The
       top keeps its slew-repaired fan-out: a tree there (run 23) moved the
       placement under a region leaf (219 ps clock slew).
     - The partition's sign-off in shift mode and flat shift timing
       (run 24).
   * - H8
     - The SRAM derates of 0.90 and 1.10 were not derived, while the slow
       corner's standard cells run about twice their typical delay.
     - serious
     - The derates come from the kit's slow and fast ratios of the standard
       cells on the SRAM paths (section SRAM derates of the specification),
       and ``derate-check`` holds both top SDCs to the generator.
     - ``derate-check`` and its case; SRAM path slacks in flat timing
       (run 23).
   * - H9
     - Both outlines were derived again at every build from the synthesized
       area, with 3 and 9 um2 of headroom against the outline goals.
     - minor
     - The outlines are constants, the floorplan stages fail more than one
       point off 48% and 44%, and the floorplan check fails on a power feed
       point off the core ring.
     - ``check-core``, ``check-cases`` (run 23).
   * - H10
     - The integration notes' latency, shift and port tables came from no
       script, and the flat setup figure was a reset bound ending at four
       antenna diodes.
     - minor
     - Flat timing writes those tables from the views, the reset bounds end
       at the synchronisers, and the flat check gives the worst
       register-to-register setup.
     - Flat timing (run 23).
   * - H11
     - Release 1.0 was stitched from runs at three commits.
     - minor
     - Release 1.1 is one ``make signoff THREADS=8`` from a clean clone at
       commit 8ccd20c with an empty build folder, and its records land in a
       later commit that changes no flow input.
     - Run 24.

Bridge review
-------------

Reads of the APB bridge against the interface found four faults that
zero-delay simulation cannot show, B1 and B2 in release 1.1 and B3 and B4 in
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The pin ``rst_n`` cleared both flops of the ``core_ready``
       synchroniser, whose output fed the ``pclk`` state machine as data. A
       clear in the setup window of a ``pclk`` edge could leave ``request``
       high with the port back in IDLE, and the ``clk`` side, which leaves a
       core reset waiting for the request to fall, never answered again.
     - serious
     - The pin clears only the first stage of ``u_ready_sync``, and the
       state machine reads the second. After a core reset the ``clk`` side
       takes no access until it has seen ``core_ready`` low, so that an
       access set up on the first edge after a ``pclk`` stop that spans the
       reset is not performed.
     - ``reset_split`` (every disagreement of the port's registers on the
       edge of the clear forced in turn, ``make reset-split``) and its bench
       case ``ready_first_stage``; ``pclk_stop`` (a map write on the first
       edge after a stop that spans a core reset) and its bench case
       ``stopped_reset_missed``.
   * - B2
     - A commit or map write was refused from ``fill_busy | swap_armed`` as
       they stood one edge before it was performed, so one performed on the
       edge after a flip or an error stop was refused.
     - minor
     - ``xc_control`` gives the refusal as the deciding edge leaves the
       state (``commands_refused``).
     - ``refusals`` and its bench case ``refusal_stale``.
   * - B3
     - A core reset cleared ``response_data`` and ``response_error`` on the
       ``clk`` side while the ``pclk`` side, which sees the reset through one
       synchroniser stage, could still take them with the acknowledge seen
       high on its first edge after ``rst_n`` fell. An ID, map or counter
       read could end with PSLVERR 0 and data 0, and a refused map write
       with PSLVERR 0.
     - serious
     - The two answer registers take no reset. The Resets rule of the
       interface specification states when an access answered before the
       reset acted may end with that answer.
     - ``reset_answer`` (the fall of ``rst_n`` swept across the answer of
       each access kind), the second part of the ``resets`` run, and its
       bench case ``answer_cleared``.
   * - B4
     - After a core reset the ``clk`` side left WAIT_LOW on the first edge
       that showed ``core_ready`` low with the request low. The two levels
       cross through separate synchronisers, so a request raised on the first
       ``pclk`` edge after a stop that spans the reset could be seen one or
       two edges after ``core_ready``'s fall, then performed and answered
       with PSLVERR.
     - serious
     - WAIT_LOW ends only on an edge three or more past the first that shows
       ``core_ready`` low, with the request low. Two changes launched on one
       ``pclk`` edge reach the second stages at most three ``clk`` edges
       apart under their 12.86 ns bounds.
     - ``reset_skew`` (``make reset-skew``, the request synchroniser's first
       stage held 0 to 2 edges late at eight ``pclk`` phases) and its bench
       case ``skew_wait_short``.
