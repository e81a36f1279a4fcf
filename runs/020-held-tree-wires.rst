Run 31: top rebuilt with held tree wires
========================================

Run 31 rebuilds both levels in an empty build folder with the antenna model
of the partition inputs described in the record of run 30, and with a repair
stage that holds the H-tree's wires while the detailed router works. It is
the first top built and signed off with that model and with the SRAM clock
pins' setup uncertainty.

Cause and fix
-------------

The repair stage reroutes the nets that its repeaters and diodes touch, and
the detailed router rips up every wire in the regions that it repairs,
whatever the net's dont_touch. In run 30 it moved the tree wire of
``slice_clk[2]`` by 2.7 um, and the stage refused its result. The stage now
copies each tree net's wire to a special net of its own for the time of
``detailed_route``, with the net's cell pins, port, wire and guides taken off
it, and puts them back afterwards. The check that refuses a moved tree wire is
unchanged.

With the wires held, the incremental global route of the second round
dropped the wires of ``clk_root_0_out``, ``engine_clk`` and the four
``slice_clk`` nets, and the stage stopped at the next hold:

::

    Error: xc_core_eco.tcl, 647 tree net clk_root_0_out has no wire to hold

Putting each tree net's guides back with its wire did not keep them: the
next trial stopped on the same line. The tree's wires are now also detached
while ``global_route -end_incremental`` runs and attached after it.

Partition
---------

``make final-slice THREADS=8`` at commit 92687a3 took 2 h 58 min, with the
top's placement (``make place-core THREADS=6``) beside it. Its antenna rounds
repaired 359, 67, 10 and 3 nets with 527, 109, 14 and 8 diodes, and its mean
clock latency is 2.032 ns slow and 0.781 ns fast, each as in run 30.
``signoff run signoff/xc_slice.toml --release -j 3`` gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xc_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +1.562 ns, hold +0.098 ns and 24.29 mW.

Top
---

``make final-core THREADS=12`` ran from the tree step. The global route step
placed 56 diodes beside partition inputs, and its antenna repair found 956
nets, inserted 2,002 diodes and ended with 27 nets over, as in run 30b. The
repair stage, with the script of commit 12e7c76, converged in its fourth round:

::

    round 1: signal nets over a limit 33, gates over the antenna ratio 2
    round 2: signal nets over a limit 1, gates over the antenna ratio 7
    round 3: signal nets over a limit 0, gates over the antenna ratio 2
    round 4: signal nets over a limit 0, gates over the antenna ratio 0

    slow  setup  wns    0.623  tns     0.000
    fast  hold   wns    0.174  tns     0.000
    slow  slew        pins over    0  on clock nets    0  on signal nets    0
    antenna nets 0  clock 0  signal 0
    router markers 0

No tree wire moved. Nine clock wires off the H-tree (of the region trees
below the taps, the ``pclk`` tree and one SRAM clock net) changed length by
up to 14.3 um, which the stage allows. The tap and finish stages and the GDS
merge followed. ``make check-core-routed`` passed, and ``signoff run
signoff/xc_core.toml --release -j 8`` gave:

::

    PASS  antenna      1 of 1 items passed, 55 s
    PASS  drc          3 of 3 items passed, 707 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xc_core: 31 passed; not applicable: frozen, rebuilt, faults

with setup +0.623 ns, hold +0.174 ns, 188,029 um2 of cells and 172.0 mW, an
estimate since the SRAMs' views are typical only. In the final database that
the antenna check reads, every signal input of the partition (444) and of the
two SRAMs (57 and 59) carries a gate area: the partition's from its model,
the SRAMs' 0.06 um2.

========================= ============ ============
Top                       Release 1.3  Run 31
========================= ============ ============
Setup slack, slow         +0.662 ns    +0.623 ns
Hold slack, fast          +0.158 ns    +0.174 ns
Cell area                 186,271 um2  188,029 um2
Wire length               1.579 m      1.582 m
Power (estimate)          171.9 mW     172.0 mW
========================= ============ ============

The steps of ``make signoff`` after the layout were run one by one on the
final databases: ``make check-core-routed``, ``reset-sim``, ``reset-split``,
``reset-skew``, ``multicycle-proof``, ``scan-sim``, ``scan-sim-top``,
``views``, ``flat-timing`` and ``idle-power`` passed. Flat timing gives setup
+0.623 ns in func mode (an SRAM read, an estimate) and +0.655 ns in shift
mode (the ``rst_n`` bound), hold +0.100 ns, a tap spread of 113 ps slow and
53 ps fast, an insertion delay of 5.088 ns and a flat skew of 0.489 ns at the
slow corner. The idle power ratio is 5.97% after a commit and after a reset.

The two nets of the release 1.3 fault
-------------------------------------

``check_antennas`` on run 31's final top, with each of the two pins given
the partition's whole gate area behind it (0.126 um2), read the top's own
side-area ratio on each layer. The partition's own share on the same net
comes from ``flow/slice_pin_antenna.py`` on the routed partition. The sum is
an estimate of the merged layout, not a measurement of the GDS.

========================= ===== ======= ========= ===== ========================
Pin of ``u_slice3``       Layer Top     Partition Sum   Limit
========================= ===== ======= ========= ===== ========================
``ingress_data[60]``      met2  279.1   246.4     525.5 2956, driver ``input367``
``ingress_data[183]``     met3  14.5    383.5     398.0 2774, ``pin_diode_48``
``ingress_data[183]``     met4  431.9   0         431.9 3130, ``pin_diode_48``
========================= ===== ======= ========= ===== ========================

``net367`` runs on li1, met1 and met2 alone (50 um of met2), so its driver's
diffusion is joined below met2 and raises the limit. On ``net924``
``check_antennas`` counts the diode placed beside the pin and the driver from
met2 up. Without those joins ``ingress_data[60]`` would be over 400 on met2,
and ``ingress_data[183]`` over 400 on met4.

Not run
-------

- No flat antenna measurement of the merged GDS was run; the project has no
  such check of its own. The table above rests on the partition's model and
  the top's own wire.
- Magic's ``antennacheck`` was run on the partition GDS of run 30 alone (9 min
  44 s). It reported 26 gates over, at most 1.054 times the limit (404.8
  against 400 on met2, 420.3 on met3, 2,819 against 2,788 on met4), where the
  sign-off command found none. The cause was not traced, and Magic was not run
  on the top.
- The partition's model counts every wire of the partition on a layer of an
  input's net, joined to the pin or not, and takes the top's diode as joined
  on met1 or met2. The partition's outputs carry no model of their own wire.
- ``make signoff`` was not run as one target; its steps were run one by one.
