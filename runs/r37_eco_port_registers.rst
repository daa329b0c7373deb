.. ===========================================================================
.. r37_eco_port_registers.rst  Late port registers and setup in the ECO
.. ===========================================================================

=====================================================================
r37: Late Port Registers and Setup in the Routing ECO
=====================================================================

1 Run
=====

The routing ECO of r36's base was run again from its detailed route
(``5_2_route.odb``, eight threads) with two changes to ``flow/eco.tcl``:

- Port registers more than 25 ps after the flop mean at SS on the
  extracted parasitics get the strongest clock buffer (BUFx12f) on every
  clock buffer of their own branch below the first BUFx12f. In the base
  this took 39 s_axis registers (latest +30.5 ps) and upsized 15 buffers;
  the estimate before routing them again was +19.8 ps.
- Setup is repaired in every round with the threshold swaps and sizing of
  ``eco_setup_moves``, and a round runs again, up to three, while setup
  misses. A first try with setup repaired in round 1 only ended at
  -59.0 ps: a slew repair buffer (BUFx3) of round 1 drove a 193 um wire
  that detours round ``u_ant_mem1``.

The grade was laid out again from the clock tree stage with the same
flow at eight threads; it gave the same slack as r36 at seven.

2 Result
========

Routed and extracted, one corner a session, and ``make port-offset``
(worst port register against the flop mean, limit 30 ps):

=========================  ==========  ==========
Figure                     Base        Grade
=========================  ==========  ==========
Setup at SS                +6.3        +1.0
Hold at FF                 +8.2        +7.9
Port offset at SS          +19.4       +20.6
Port offset at TT          +18.7       +15.6
Port offset at FF          +18.7       +12.6
ECO rounds                 3           1
=========================  ==========  ==========

The base's ECO rounds left setup at -59.0, -0.5 and +6.3 ps. The grade's
port offsets are those of r36 (seven threads); its layout at eight
threads was not put through ``make port-offset``.

Both layouts' abstracts have the pins of release 3.0: a compare of the
PIN sections of ``build/views/srspm.lef`` against release 3.0's
``views/srspm.lef`` found 1,208 of 1,208 equal, and the grade's likewise
against its release 3.0 abstract. The abstracts are unchanged; the
Liberty models of both grades were written again from these layouts.

3 Not Run
=========

No whole sign-off run judged either layout. One was started on the base
and stopped within seconds, for lack of time; its first lines showed
only that the committed Liberty models were still those of release 3.0,
which this record's commit replaces. ``make release`` in a clean clone
was not run.
