Run 30: antennas across the partition boundary
==============================================

Run 30 rebuilds the partition and the top after two faults that the sign-off
command does not show. The GDS of release 1.3 breaks the side-area ratio on
two top nets into ``u_slice3``, measured with the metal and gates inside the
partition, and the top SDCs gave the SRAM clock pins a hold uncertainty
alone.

Cause and fix
-------------

The SRAM clock pins carried ``set_clock_uncertainty -hold 0.08``. A clock
pin's own uncertainty replaces its clock's for both checks, and OpenSTA gives
a check that the pin leaves unset no uncertainty, so every setup check at an
SRAM clock pin was timed without the clocks' 0.4 ns. On two registers in
OpenSTA:

=========================================== ===========
Uncertainty                                 Setup slack
=========================================== ===========
clock, -setup 0.4 and -hold 0.05            9.22 ns
clock, and the pin's -hold 0.08 alone       9.62 ns
clock, and the pin's -setup 0.4 and -hold   9.22 ns
=========================================== ===========

Both top SDCs now give the pins both figures, the derate generator prints
both, and ``make derate-check`` compares both and refuses a copy of the shift
SDC without the setup line. On the placed top of run 30 the worst setup path
into an SRAM pin (``u_settings0.u_sram/csb1``) has +6.82 ns with the 0.4 ns.

The partition's input pins sit on met2, and a top wire that lands on one
joins the partition's own wire on that net, so in the merged layout both
charge the partition's gates. The top's antenna check saw only its own wire,
against the whole gate area behind the pin. Measured on the routed partition
of run 30, the model counts the partition's own wire at 246 of the 400 on
met2 for ``ingress_data[60]`` and 383 on met3 for ``ingress_data[183]``, which
the top's wires brought to the 534 and 467 found in the release 1.3 GDS.

``flow/slice_pin_antenna.py`` now writes the side area of the partition's
wire on met1 to met4 for each input pin. The top's global route step gives
each partition input the gate area less the wire's share of the ratio on its
worst layer from met2 up. Where that share is nine tenths or more (14 pins of
each partition), no top wire fits at all, so the step puts a diode one row
outside the partition's edge beside the pin, and the share is figured at the
limit that the diode's area gives. The hand-off abstracts carry the wires as
``ANTENNAPARTIALMETALSIDEAREA``.

Partition
---------

The machine was replaced, so run 30 started from an empty build folder.
``make final-slice THREADS=8`` at commit d344503, whose partition inputs are
those of release 1.3, took about 3 h 30 min; its antenna rounds repaired 359,
67, 10 and 3 nets with 527, 109, 14 and 8 diodes, as in run 29, and its mean
clock latency is 2.032 ns slow and 0.781 ns fast. ``signoff run
signoff/xc_slice.toml --release -j 3`` gave:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xc_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

with setup +1.562 ns, hold +0.098 ns and 24.29 mW, each equal to release 1.3.

Top, first trial (30a)
----------------------

``make place-core THREADS=6`` and ``make final-core THREADS=12`` ran at
commit c998278, whose model held a pin's gate area at no less than a
hundredth. With the partition's share taken away, the global route step's
antenna repair found 1,022 nets, inserted 4,493 diodes over five iterations
(up to 55 on one net) and ended with 78 nets over. The repair stage then
read 1,342 pins over the slew limit at the slow corner, most of them on
diodes, and after six rounds refused its result:

::

    round 6: signal nets over a limit 1, gates over the antenna ratio 27
    eco stage refused, 7_eco_unchecked.odb kept for inspection and 7_route.odb taken:
      27 signal nets break an antenna rule

All 27 were partition inputs with the partition's share at 95% or more, each
with a repeater beside its pin. The check refused a single via2 onto such a
pin (30.8 against 6 for a gate area of 0.0013 um2), so no route could pass.
The run was stopped there.

Top (30b)
---------

``make final-core THREADS=12`` at commit 210eecc ran from the global route
step on the same tree. The step placed 56 diodes beside partition inputs, and
its antenna repair found 956 nets, inserted 2,002 diodes and ended with 27
nets over, against 1,022, 4,493 and 78 in 30a. Setup on the global routes
read +0.110 ns against -0.305 ns. Detailed routing ended with no marker and
its antenna round left 52 nets for the repair stage, which converged in its
fourth round:

::

    round 1: signal nets over a limit 33, gates over the antenna ratio 2
    round 3: signal nets over a limit 0, gates over the antenna ratio 2
    round 4: signal nets over a limit 0, gates over the antenna ratio 0

    slow  setup  wns    0.625  tns     0.000
    fast  hold   wns    0.173  tns     0.000
    slow  slew        pins over    0  on clock nets    0  on signal nets    0
    antenna nets 0  clock 0  signal 0
    router markers 0

The stage still refused its result, because the detailed router had moved a
tree wire while it repaired the nets around it:

::

    clock wire moved by the router tree   slice_clk\[2\]   129.6 um, was 126.9 um

so the routed database went on, and the tap stage stopped on its 2 antenna
nets. The top of run 30 has no final database, GDS or sign-off. The figures
above are the repair stage's own, on its own extraction, and are no
sign-off. The next step is a repair stage whose reroute keeps the tree's
wires, without easing the check that refused this one.

Not run
-------

- The flat antenna measurement on the merged GDS, which found the two nets,
  was not run here; the project has no such check of its own. The top's
  check with the reduced gate areas stands in for it.
- The top's sign-off, the hand-off views, flat timing, idle power ratio,
  scan shift, reset simulations and the pictures were not run on run 30.
- ``make ci`` passed from a clean clone with an empty ``HOME`` at commit
  aa9de61 in 20 min 11 s on 4 threads; the commits after it change the
  antenna model, the top's global route step and documents.
- The partition's model counts all of its wire on a layer, joined to the pin
  or not, so it is conservative; it takes a top diode as joined on met1 or
  met2, which the router decides.
- The partition's output pins carry no model of its own wire at the top, so
  a top gate driven from a partition output is checked against the top's wire
  alone.
