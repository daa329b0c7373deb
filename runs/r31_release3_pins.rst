.. ===========================================================================
.. r31_release3_pins.rst  Both grades on the pins of release 3.0
.. ===========================================================================

=====================================================================
r31: Both Grades on the Pins of Release 3.0
=====================================================================

1 Run
=====

The base copies every pin but the pass-through's from release 3.0's
abstract (``flow/release3_pins.def``), and the grade copies the base's
floorplan as before. Both were laid out with ``make THREADS=8 gds`` and
``make THREADS=8 fast`` with the settings of r30's round 2, except that the
grade's west gate was the synthesized ICGx1 again, as in run r28. The
flow's routed timing is given in the following table, in ps.

=====================  ==========  ==========
Figure                 Base        Grade
=====================  ==========  ==========
Setup at SS, placed    +11.4       n/a
Setup at SS, tree      +13.9       +12.5
Setup at SS, routed    -274.0      -19.9
Hold at FF, routed     +7.4        +7.6
=====================  ==========  ==========

2 Base
======

The placer filled the west strip with other logic: 958 placed cells stood
in the strip beside the fixed west stage flops, among them IFFT gates
(_106984_ at x = 9.1 um), and the IFFT was split between the transform
banks and the space between lanes 1 and 2. The routed paths from its
twiddle registers into its products then detoured round the SRAM columns
(u_ifft.twiddle_cos[0][11] to u_ifft.re_cos[0][2][18], 928 ps of logic
and wire, -274.0 ps). The flow's estimate before detailed routing was
-58.1 ps, repaired to -2.3 ps, so the detailed routes were much longer
than the global ones on these nets. The routing ECO's threshold swaps and
sizing mended 5 cells and left 82 endpoints failing. The grade met the
same fault in run r24 and has kept soft blockages over both strips since.

3 Grade
=======

The west stage met its window at the clock tree stage (worst port
register 7.1 ps off the mean). The east stage's clock gate hung on a
leaf BUFx4 whose wire took 77.7 ps, so its output registers were clocked
85 ps after the reference register and pt_out_data[145] missed setup by
19.9 ps.

Every clock gate is an ICGx1 at placement, and 36 of the base's 38 had
another size after the clock tree stage, in LVT and RVT: repair had
resized them after the tree was balanced.

4 Changes
=========

The base now takes the grade's soft blockages over both strips. The
clock tree stage keeps every clock gate through its repairs, as it keeps
the tree's buffers, and the grade gives each pass-through gate a clock
buffer of its own, the east's as the west's. The route stage's fanout
split, which moves scan enable pins of kept gates onto its buffers, lifts
a gate's keep for the move alone.

5 Not Run
=========

No sign-off run judged these layouts.
