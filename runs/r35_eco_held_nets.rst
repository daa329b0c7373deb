.. ===========================================================================
.. r35_eco_held_nets.rst  Routing ECO with the untouched nets held
.. ===========================================================================

=====================================================================
r35: Routing ECO with the Untouched Nets Held
=====================================================================

1 Run
=====

r33's base had met setup after detailed routing (+1.1 ps at SS, hold
-21.8 ps at FF), and its routing ECO (``flow/eco.tcl``) left it at
-157.7 ps. The ECO's database was compared with the one before it, net by
net: 770 nets had other wires, and twelve nets whose cells the ECO had not
changed had grown by 50 to 307 um each. ``net4189``, driven from inside
the corridor's heights at x = 215 um to loads at x = 143 um, went from
128 um to 435 um, and carried the worst path (a BUFx4f at 221 ps of slew
into an OR5x2 at the sequence generator's clock gate enable). The
router's repair of the markers at the shut corridor tracks had taken up
untouched nets that cross the corridor's heights and routed them round
it.

The ECO was changed in two ways and run again on r33's detailed route
(``5_2_route.odb``), six threads:

- every net that a round does not change is held as a special net while
  the changed nets are routed, and released for a last detailed route
  that mends the markers left between the two;
- a hold endpoint gets as many LVT BUFx2 as its miss needs, one per 9 ps,
  up to four, in place of one a round. Four BUFx2 over two rounds had
  left ``u_pt_east.valid_q``'s scan input 7.5 ps short in r33.

2 Result
========

Routed and extracted, one corner a session:

=====================  ===========  ===========
Figure                 r33          r35
=====================  ===========  ===========
Setup at SS            -157.7       +8.3
Hold at FF             -7.5         +8.3
Router DRC markers     0            0
=====================  ===========  ===========

The ECO buffered 298 hold endpoints in its first round and 16 in its
second, and held about 84,300 nets in each.

``make port-offset`` on this layout failed at all three corners. At SS
``u_pt_east.valid_q`` came 55.9 ps and ``u_ingest.closed_q`` 37.1 ps after
the flop mean, against 30 ps, where the clock tree stage had put every
port register within 6.5 ps of it on placement parasitics. The valid
flop's leaf took its clock on a 126 um wire from a buffer across the
SRAM ``u_ant_mem3`` at the corridor's heights, above a 314 um wire across
``u_ant_mem2``; both detour round the SRAMs. Run r36 takes this up in the
clock tree stage.

No sign-off run judged this layout.
