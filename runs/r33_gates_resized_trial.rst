.. ===========================================================================
.. r33_gates_resized_trial.rst  Clock gates left to the repairs again
.. ===========================================================================

=====================================================================
r33: Clock Gates Left to the Repairs Again (Trial)
=====================================================================

1 Run
=====

r32's base had its sequence generator's gated branch late behind a clock
gate kept at the synthesized ICGx1. This trial dropped the keep on the
clock gates from the clock tree stage, with every other setting as in r32,
and laid both grades out again from the clock tree stage on.

=====================  ==========  ==========  ==========  ==========
Figure                 Base, r32   Base, r33   Grade, r32  Grade, r33
=====================  ==========  ==========  ==========  ==========
Setup at SS, routed    -38.6       -157.7      -18.3       -10.7
Hold at FF, routed     -16.0       -7.5        +8.1        +7.7
=====================  ==========  ==========  ==========  ==========

2 Result
========

The base's worst path ran into the sequence generator's clock gate enable
(u_seq.ref_valid to u_seq.u_cg.u_icg/ENA, -157.7 ps): a repair buffer
(rebuffer4189, BUFx4f) drove 73.9 fF with a 221 ps slew into an OR5x2,
which took 373 ps. The grade's east outputs still missed setup, by
10.7 ps (pt_out_data[212]).

The trial was not taken: the committed flow is that of r32, whose layouts
``make`` rebuilds. Neither grade closed timing on the pins of release 3.0
in three layouts each (r31 to r33), and both misses are listed in
``signoff/pending`` with their best figures. No sign-off run judged these
layouts.
