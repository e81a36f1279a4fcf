Release 1.3, run 29
===================

Run 29 rebuilds the top after two changes to the APB bridge (rows B3 and B4
of the review table) and a change to the top's power grid and tree guides
that keeps every H-tree wire on met4 and met5, and adds a tap stage that
retunes the north branch for those wires. The partition's inputs are those
of release 1.2.

Cause and fix
-------------

A core reset cleared ``response_data`` and ``response_error`` three ``clk``
edges after ``rst_n`` fell. The ``pclk`` side sees the reset through the
second stage of ``u_ready_sync``, so on its first edge after the fall it
still reads ``core_ready`` high, and with the acknowledge already seen it took
the cleared answer: an ID read ended with PSLVERR 0 and data 0, and a map
write refused during a fill ended with PSLVERR 0. The two answer registers
now take no reset, so such an access ends with its own answer or with
PSLVERR, and the Resets rule of the interface states that window.

After a core reset the ``clk`` side left WAIT_LOW on the first edge that
showed ``core_ready`` low with the request low. On the first ``pclk`` edge
after a stop that spans the reset, the port raises the request and drops
``core_ready`` together, and the two cross through separate synchronisers.
When ``core_ready``'s fall was seen first, the ``clk`` side went to IDLE,
took the request on the next edge and performed it, while the port answered
PSLVERR. WAIT_LOW now ends only on an edge three or more past the first that
shows ``core_ready`` low, with the request low: under the 12.86 ns bounds,
with either first stage resolving one edge late, two changes launched on one
``pclk`` edge reach the second stages at most three edges apart.

The bench covers both. ``reset_answer``, the second part of the ``resets``
run, sweeps the fall of ``rst_n`` across the answer of an ID read, a map
read and a refused map write in 0.25 ns steps at two ``clk`` phases, and
across a counter read's last ``pclk`` period in 0.5 ns steps. On the bridge
of release 1.2 it fails 194 of 3,314 fall times:

::

    ERROR cycle 27408: ID read with rst_n falling 80.125 ns after the setup edge, phase 0:
          ended without PSLVERR and with data 00000000 in place of 58430001

``reset_skew`` (``make reset-skew``, built with forces inside the design)
holds the request synchroniser's first stage 0, 1 or 2 ``clk`` edges late
for a commit, a map write, an ALARM clear and a counter clear set up on the
first edge after a ``pclk`` stop that spans a core reset, at eight ``pclk``
phases. On the old bridge 64 of 96 trials fail, every one with the request
late:

::

    ERROR cycle 10834: commit at the pclk restart after a core reset with the request 1 clk edges
          late in phase 0: answered with PSLVERR but performed, core side drove command_commit

Both pass on the new bridge (0 of 3,314 and 0 of 96). The bench cases
``answer_cleared`` and ``skew_wait_short`` (a wait of one edge) restore the
faults and fail as they must. A probe that delayed both edges of the request
found the new bridge correct up to three edges of skew and wrong at four.

Tree wires below met4
---------------------

Run 28 left 7 of the 45 H-tree nets more than 15 um a pin below met4, up to
609.86 um. A trial of the new top on interim partition views (the
partition's tree step with placement parasitics) gave 6 of 45, up to
609.85 um, with the signals kept off met5 along the tree's rows by the
global router. Its worst wire, ``clk_branch_west_0_out``, left its driver in
the root channel on met3 and stayed on met3 along the branch row for 574 of
the 617 um to the west channel:

::

    NEW met3 ( 574540 1385500 ) ( 1063060 * )
    NEW met3 ( 1079850 1385500 ) ( 1164950 * )

The met5 straps lay 0.34 um off the met5 tracks (1,379.04 and 1,392.64 um
against tracks at 1,382.1, 1,385.5 and 1,388.9 um), so the spacing rule left
two usable tracks in each gap instead of three. Both tracks in the driver's
gcell held other tree wires, and the met4 guide at the pin covered that gcell
alone, so the router found no way up to met5. ``flow/xc_core_pdn.tcl`` now
derives the met5 strap offset from the track grid (13.26 um), the met5 legs'
guides are five gcells wide with the met4 guides at their ends spanning the
same rows, and the global router gives signals no met5 capacity along those
rows. A second trial on the same views gave no tree net over its allowance
(the closest, ``clk_match_spine_a_out``, 9.54 um of 30 um).

Run 29
------

The machine was replaced before run 29, so no earlier build was at hand. In a
fresh worktree with an empty build folder, ``make final-slice THREADS=8`` ran
at commit d7c8b33, whose partition inputs are those of release 1.2, and took
3 h 17 min from synthesis to GDS and views beside the trials. Its antenna
rounds repaired 359, 67, 10 and 3 nets with 527, 109, 14 and 8 diodes, as in
run 28. ``signoff run signoff/xc_slice.toml --release -j 5`` gave SIGNOFF
PASS (29 checks) with a record check of 17 of 17 figures equal to release
1.2's: setup +1.562 ns, hold +0.098 ns, 200,734 um2 of cells, 24.29 mW.

In the same build folder the top was synthesised and placed at commit
35d3a16 (``make place-core THREADS=4``), placed again from its power grid at
commit 7e99772 (``THREADS=5``) for the met5 straps, and built by ``make
final-core`` from the tree step, at 7e99772 on 8 threads through routing. The
tree step read the routed partition's views, whose mean clock latency is
2.032 ns slow and 0.781 ns fast. After routing, ``make check-core-routed``
found every tree wire within its allowance (closest ``clk_match_spine_a_out``,
9.54 um of 30 um).

The repair stage of commit 7e99772 stopped after its fourth round with two
nets over the slew limit at the slow corner, and its result went on:

::

    round 3: signal nets over a limit 1, gates over the antenna ratio 1
    round 4: signal nets over a limit 2, gates over the antenna ratio 0

    u_apb_port.state[1]_reg/Q               0.500    0.562   -0.062 (VIOLATED)
    ANTENNA_865/DIODE                       0.500    0.527   -0.027 (VIOLATED)

Each round had given ``u_apb_port.state[1]`` (an ``sdfrtp_2``, which the
stage keeps at its size) another halfway repeater for one load, and the
third round's reroute put ``net7900`` (a ``buf_16`` into a ``buf_6`` with 13
diodes) over the limit. The stage then stopped, since the count had not
fallen. From commit 63b281c a register over a limit gets a ``buf_8`` beside it
for all its loads, and the rounds go on until two in a row make no progress
(commit a4d0ad1 had the buffer's place from a method that a ``dbBox`` lacks,
so its stage stopped in round 2 and the routed database went on; that layout
was not signed off). ``make final-core THREADS=14`` at 63b281c redid the
repair stage and the steps after it:

::

    round 2: signal nets over a limit 4, gates over the antenna ratio 6
    buffer beside register u_apb_port.state\[1\]_reg at 34.04 1394.00 um
    buffer beside register u_apb_port.state\[3\]_reg at 29.90 1366.80 um
    round 3: signal nets over a limit 0, gates over the antenna ratio 2
    round 4: signal nets over a limit 0, gates over the antenna ratio 0

    slow  setup  wns    0.662  tns     0.000
    fast  hold   wns    0.158  tns     0.000
    slow  slew        pins over    0  on clock nets    0  on signal nets    0
    antenna nets 0  clock 0  signal 0
    router markers 0

That top's final database passed ``make check-core-routed``, every tree net
within its allowance, and ``signoff run signoff/xc_core.toml --record -j 12``
and then ``--release`` on it gave SIGNOFF PASS (31 checks with the release
bars). Its flat timing failed one figure, the tap spread at the slow corner:

::

    FAIL: tap spread func slow, 181 ps over 11 of 11 taps (u_slice0 2.729, u_slice1 2.744,
          u_slice2 2.693, u_slice3 2.680, clk_tap_east 2.729, clk_tap_north 2.597,
          clk_tap_south 2.655, clk_tap_spine 2.727, clk_tap_strip 2.778, clk_tap_west 2.712,
          clk_tap_engine 2.674), limit 150 ps

Run 28 read 104 ps, with up to 610 um of some branch wires on met3. With
every tree wire on met4 and met5 the north tap came 0.058 ns before the next and 0.181 ns before
``clk_tap_strip``. On the routed top's parasitics, ``clk_match_north_b`` as a
``buf_2`` in place of its ``buf_4`` put ``clk_tap_north`` at 2.694 ns (as a
``buf_1``, 3.025 ns; the first match cell as a ``buf_4``, 2.625 ns).

Tap stage
---------

``flow/xc_core_tap.tcl`` (commit 43f6763) swaps that cell in place on the
repaired database, reroutes its two nets with the tree's guides and refuses
any router marker or antenna net; the final step now reads its database.
``make final-core THREADS=8`` ran it in a copy of the build folder, from the
tap stage to GDS:

::

    rerouted: clk_match_north_a_out
    rerouted: clk_match_north_b_out
    router violations: 0, antenna nets: 0

This is release 1.3. ``make check-core-routed`` passes on its final
database. ``signoff run signoff/xc_core.toml --record -j 12`` and then
``--release -j 12`` gave:

::

    SIGNOFF PASS xc_core: 31 passed; not applicable: frozen, rebuilt, faults

Top figures of the sign-off: setup +0.662 ns at the slow corner (the map's
APB read into ``u_apb_core.response_data[29]``, an estimate), ``rst_n`` bound
+0.669 ns (shift), ``rst_n`` recovery at ``u_ready_sync.first_reg/RESET_B``
+1.690 ns, hold +0.158 ns at the fast corner, worst clock-pin slew 101.9 ps
at the typical corner (0 of 1,349 over), IR drop 0.490% (8.82 mV), power
171.9 mW (an estimate), 16,600 cells and 186,271 um2 in the final database,
no DRC marker (one npc gap bridged by the GDS stream). Coverage 98.5% of
lines and 97.5% of branches, mutants 28 of 30 and 19 of 20 control.

Flat timing passes every figure. At the slow corner: setup +0.662 ns func
(an SRAM read, an estimate) and +0.669 ns shift, tap spread 123 ps
(``clk_tap_south`` 2.655 ns to ``clk_tap_strip`` 2.778 ns, ``clk_tap_north``
2.693 ns), insertion delay 5.101 ns, flat skew 0.490 ns (an estimate). At the
fast corner: hold +0.100 ns, tap spread 56 ps, insertion delay 1.889 ns, flat
skew 0.199 ns. Hold buffers are 0.48% of the top's cell area and 1.56% of the
partition's.

Own scripts on the final databases, each with its damaged case failing as it
must: the four-state reset simulation, the reset split and reset skew runs,
the multicycle proof, the scan shift through the partition's 4 chains and
through all 20 chains of the top at once (1,320 bits), ``make views`` (24 of
24 view SDC figures equal to the committed SDC's, 0.000 ps apart), flat timing
and the idle power ratio (5.94% after a commit, 5.95% after a reset) pass.

``make ci`` passed from a clean clone with an empty ``HOME`` at commit
43f6763 in 20 min 53 s on 4 threads; the commits after it change documents,
the sign-off record and one row of the pending list.

Open
----

- The bench's placed accesses round ``$realtime`` to whole nanoseconds in
  ``place_take`` and ``run_edges``, and ``pclk_stop`` tries a map write with
  all strobes at the nominal 40 ns only. ``reset_answer`` sweeps the counter
  read at one ``clk`` phase and in 0.5 ns steps, for time.
- ``make signoff`` as one target was not run on run 29.
