Release 1.2, runs 25 and 26
===========================

Run 26 is release 1.2. Runs 25 and 26 rebuild both levels after two changes
to the APB bridge (rows B1 and B2 of the review table), which reached the
top's RTL, constraints and sign-off configuration but no partition input.

Cause and fix
-------------

The pin ``rst_n`` cleared both flops of the ``core_ready`` synchroniser on
``pclk``, and ``core_ready`` fed the port's state machine and holding
registers as data. A clear that fell in the setup window of a ``pclk`` edge
could leave ``request`` high while the port answered PSLVERR and went back to
IDLE. The ``clk`` side leaves a core reset waiting for the request to fall,
so the next access waited for ever. Static timing could not see this, since
the ``rst_n`` bound ends at the ``RESET_B`` pins and no check times through a
clear-to-Q arc, and zero-delay simulation gives every register the same
value. ``xc_ready_sync`` now has a first stage that the pin clears and a
second stage without a clear, which the state machine reads. ``request`` also
reads the first stage in run 25, so that an access set up on the first edge
after a ``pclk`` stop that spans a core reset is not passed to the ``clk``
side. The ``rst_n`` bound ends at the first stage's ``RESET_B`` alone.

``xc_apb_core`` decided whether to refuse a commit or a map write on the
``clk`` edge before the one that performs it, from ``fill_busy |
swap_armed`` as they stood before that edge. A flip or an error stop on the
deciding edge therefore still refused it. ``xc_control`` now gives
``commands_refused``, the two bits as the deciding edge leaves them, and the
map branch loads address, mask and data whatever the refusal, so that only
the select, the state and the answer depend on it. This adds a path from
``frame_start`` into the bridge, +2.63 ns at the slow corner after placement.

New bench runs cover both: ``reset_split`` forces every disagreement of the
port's registers on the edge of the clear (2 and 4 runs on the new RTL, 512
on the old, which hangs), ``pclk_stop`` writes the map on the first edge
after a stop that spans a core reset (24 restarts), and ``refusals`` places
commits and map writes on the flip's edge and the edges around an error
stop. Each has a bench case that restores the fault and must fail it.

Run 25
------

``make final-slice THREADS=8`` from a clean clone at commit 896f6a3, whose
partition inputs are those of release 1.1, ran while the bridge was changed;
the top was placed at commit ae112b4 and ``make signoff THREADS=8`` ran on the
same build at commit de790fb. The partition took 2 h 59 min on a machine
shared with the top's placement and ``make ci``. Its antenna rounds repaired
359, 67 and 10 nets with 527, 109 and 14 diodes, as in run 24, and its
sign-off gave SIGNOFF PASS (29 checks) with a record check that matched every
recorded figure of run 24 (17 of 17), so the partition is unchanged.

The top's sign-off failed three checks:

::

    FAIL  crossings    9 of 11 items passed
          fail reset/rst_n: rst_n to u_apb_port.u_ready_sync.first_reg: stage 1 of 2
          (u_apb_port.u_ready_sync.first_reg) must feed one flip-flop of its own clock
          and nothing else, and feeds u_apb_port.request_reg, u_apb_port.u_ready_sync.q_reg
    FAIL  clocks       14 of 16 items passed
          fail slew/func/tt_025C_1v80: 201.09 ps (at most 150), u_control.error_slot[3]_reg/CLK;
          6 of 1344 pins over
    FAIL  record       18 of 19 items passed
          fail excepted_endpoints: 580, recorded as 584 (within 0.02)

The first is the read of the first stage by ``request``. The core side now
does that job instead: after a core reset it takes no access until it has
seen ``core_ready`` low, through a new two-stage synchroniser on ``clk``
(``u_apb_core.u_port_ready_sync``), and the first stage feeds its second
stage alone. The bench cases ``ready_first_stage`` (second stage bypassed)
and ``stopped_reset_missed`` (the wait removed) fail ``reset_split`` and
``pclk_stop`` as they must.

The slew was on ``clknet_2_1__leaf_clk_drive_spine_out``, a second-level net
of the spine tree that the tree builder gave six registers directly, from
x = 872 to 1,594 um (``u_settings_read.slot[0]`` and ``slot[1]`` at 1,594 um,
``capture_valid`` at 1,431 um, the driver at 1,090 um). A register more than
150 um from a driver above the leaves now moves to the nearest leaf of its
tree when that leaf is nearer, as registers on nets that also drive buffers
already did. The record check counts four fewer excepted endpoints, the
``RESET_B`` of the old second stage among them, and is renewed with
``signoff run --record``.

Run 25's top otherwise passed: setup +0.294 ns at the slow corner (the map's
APB read into ``u_apb_core.response_data[21]``, an estimate), hold +0.120 ns
at the fast corner, ``rst_n`` recovery +1.659 ns, 0 DRC, LVS and antenna
clean, power 172.06 mW (an estimate). Its make signoff was stopped during
the own scripts once the causes above were known.
