Release 1.3, run 29
===================

Run 29 rebuilds the top after two changes to the APB bridge (rows B3 and B4
of the review table) and a change to the top's power grid and tree guides
that keeps every H-tree wire on met4 and met5. The partition's inputs are
those of release 1.2.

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
