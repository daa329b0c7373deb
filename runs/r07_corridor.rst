.. ===========================================================================
.. r07_corridor.rst  The pass-through corridor kept by routing order
.. ===========================================================================

=========================================================
r07: The Pass-through Corridor Kept by Routing Order
=========================================================

1 Question
==========

The plan keeps the M6 tracks of the pass-through over the macro band free
of other nets (design-review finding DR-06), so that the 513 stage 1 to
stage 2 wires keep their load and neighbours through later changes. In r06
the corridor check failed. This run finds who needs east-west M6 over the
macros, tries four ways to keep them off the corridor, and takes the one
that routes into the flow.

2 Who Uses M6 over the Macros
=============================

``scripts/band_m6_users.py`` on the r06 layout (the routed DEF of the
clean-checkout run) reads every M6 wire that lies over an SRAM and names
each net by the units at the ends of its chain of flow-added buffers
(``gates`` are the flat synthesis's unnamed cells):

::

  macro band y 48.3 to 133.3 um, corridor y 58.1 to 123.6 um, 13 macros
  M6 over the macros: pass-through 57075 um, other nets 23308 um in 1261 nets

       3979       3770    119 nets  gates - u_ant_mem0 - u_ant_mem1 - u_ant_mem2 - u_ant_mem3 - u_corr
       1946       1227    103 nets  gates
       1686       1292     82 nets  u_ant_mem2
       1511       1104    104 nets  gates - u_zctrl
       1300        498     51 nets  gates - u_ant_mem3
       1289          0     36 nets  gates - u_ant_mem0
        918          0     24 nets  gates - u_ant_mem0 - u_zctrl
        812        418     46 nets  gates - u_seq
        733        503     78 nets  gates - u_ifft
        ...
        441        173     27 nets  u_bank_a2 - u_ifft

(first column: um over the macros, second: of it inside the corridor.) The
largest user is the correlator's write data, which runs from the stream
gap over antenna buffers 1 and 2 to all four buffers. Then come the zoom
control's reads of the antenna buffers, the buffers' own read registers in
the lane channels, the sequence generator, and the IFFT's addresses to the
transform banks. Their wire is spread evenly over the band's height
(6,300 to 9,500 um in each tenth of it), because the channel logic that
they join stands at every height. M6 is the only layer that crosses an
SRAM east-west, so each of these nets has to use it somewhere over the
band.

The corridor check itself had miscounted in r05 and r06: the repair
buffers cut each bit of the bus into four or five nets, and only the nets
on a pass-through port or stage were taken as the bus. With chains looked
through (commit 5760015), other nets hold 15.4% of the corridor's M6 wire
on the r06 layout, not 53.7%.

3 Attempts
==========

All attempts start from the r06 placement and tree unless stated. Only
the third changes the routing of the flow.

3.1 Capacity held back at global route (earlier runs)
------------------------------------------------------

Holding back 50%, 30% and 10% of M6 over the corridor in one routing of
all nets overflowed 22,729, 8,870 and 269 gcell edges at the antenna
buffers and the east strip (settings.tcl records the figures). The bus and
the other nets then compete for the same reduced capacity, and the global
router cannot hold tracks for some nets only.

3.2 A corridor sized to the bus
-------------------------------

The pins were packed on consecutive M6 tracks that the straps leave free,
513 tracks in 38.7 um (71.5 to 110.2 um) instead of every second track in
65.5 um, the grid built before the pins, and M6 given its whole capacity.
The change was made on a branch and judged at global route only (the
repaired global route of the flow), and the patch is not in the flow. In
that run the grid was built before the taps, so the grid step warned that
its rails ran past the cut rows of four banks. A corrected order was
prepared but not run. The figures of both global routes are given in the
following table.

=====================================  ==============  ==============
Figure, global route                   r06 placement   Packed pins
=====================================  ==============  ==============
Setup at SS, before / after repair     -32.9 / +9.1    -131.0 / -16.0
Hold at FF after repair                +10.0           +10.0
Gcell edges over adjusted capacity     2               95
Other nets' share of corridor guides   n/a             12.3%
=====================================  ==============  ==============

The global router still puts other nets on the corridor (12.3% of the
guides' length in it), since nothing tells it the bus from the rest, and
the new pin and flop positions moved placement and cost 25 ps at the global
route. Packing alone keeps nothing out.

3.3 The pass-through routed first, the corridor shut for the rest
-----------------------------------------------------------------

The routers leave special nets alone, and a global route honours
obstructions. So the pass-through (every net whose buffer chain ends on a
pass-through port or stage, 6,908 nets) is routed first, global and
detailed, with every other net made special. Then the bus is made special,
an M6 obstruction shuts the corridor between the strips, and the rest is
routed globally around it. For detailed routing every free stretch of a
corridor track gets an obstruction of its own
(``scripts/corridor_free_tracks.py``), and the bus gets back the guides of
its own pass.

Five variants ran with an earlier, uncommitted form of the script, then
the committed form. Variant a started from the tree's database, the others
from the repaired global route of their floorplan. The timing is the
flow's, extracted, SS setup and FF hold:

==  ========================  ==============  =======  =====  ======  ======  =================================
#   Floorplan, first pass     Repair of       Other    Route  Setup   Hold    Note
                              2nd route       share    DRC    (ps)    (ps)
==  ========================  ==============  =======  =====  ======  ======  =================================
a   packed pins, bus          none            0.1%     0 *    -26.6   -6.1    west strip clock 67 ps late
b   packed pins, bus + clock  none            0.5%     0      -128.4  +6.4    clock nets take corridor M6
c   r06, bus                  none            0.1%     0 *    -82.6   -2.4
d   r06, bus + clock          none            0.7%     0 *    -109.1  -1.3
e   r06, bus                  yes, bus held   0.1%     0 *    -72.6   +9.5    corridor shut at x 14 to 257 um
f   r06, bus                  yes, bus held   0.1%     0 *    +7.7    +9.2    committed; the flow from fc8dda6
==  ========================  ==============  =======  =====  ======  ======  =================================

\* 74 to 195 markers after the detailed route with the corridor shut,
mended to 0 by a second detailed route with the obstructions removed.
Variant a's first form, whose first pass left out the nets between the
pins and the stages, ended with 635 markers and was run again.

Shutting the corridor cuts the channel logic at corridor heights off from
the only layer that crosses the SRAMs. In variant c, the IFFT net
``_054096_`` (driver at x 53.7 um, y 99.4 um, in a bank channel) grew from
37 um with 19.2 um on M6 in r06 to 101 um with 65 um on M5, to leave the
corridor and cross on M6 above it, and the IFFT's address paths to the
banks lost about 100 ps. A repair of the second global route, with the
routed bus cells held in size and place (FIRM and do-not-touch), mends
this in variant f: from -103.7 ps to +4.0 ps at that global route, and
+7.7 ps extracted. Variant e differs from f in the span of the
obstruction for the second global route (x 14 to 257 um, against the macro
band's extent plus the pin-side keep-out, 11.3 to 259.5 um, in f) and in
the script's form. Its repair took the estimate from -58.4 ps to
-103.1 ps, and the cause was not found.

The committed variant is the flow's route stage from commit fc8dda6
(``flow/route.tcl`` then ``flow/detail_route.tcl``):

::

  detail_route: 6908 pass-through nets
  corridor_free_tracks: 862 tracks, 3956 obstructions over 138884 um of free track
  global route around the corridor after repair:  setup +4.0 ps, hold (FF) +9.2 ps
  detailed route with the corridor shut:           195 markers
  detailed route after the obstructions:           0 markers
  detailed route, extracted:                       setup +7.7 ps, hold +9.2 ps
  corridor_use: FAIL, other nets 0.1% of the corridor wire, at most 0.0%

3.4 The last other nets rerouted with the corridor shut
-------------------------------------------------------

The 0.1% left is 74.9 um in 929 pieces of 562 nets, 760 of them under
0.1 um and the largest 2.4 um: via landings and jogs that the mending route
put in where it could. An ECO on the routed database cut those 562 nets,
shut the corridor's free stretches again from the routed bus, and routed
them. It ended with 82 markers: M6 shorts between bus nets, and between
bus and other nets, at the west end and around x 140 to 170 um, because
the router rips up bus nets to make room and finds no free track to put
them back. It was not taken into the flow.

4 Result
========

The flow now routes the corridor as in 3.3 f. Other nets' wire in the
corridor fell from 15.4% to 0.1%. The corridor check at --max-other 0
still fails, and the item stays open in ``signoff/pending`` with that
figure. The full sign-off of this layout is run r08.

The cause of the last 0.1% is the mending route: the router needs room
to move bus nets when it clears its markers, and with every free track
shut it has none. The remedies left are the router's (keeping routed nets
fixed) or a corridor with spare tracks kept for the bus alone.
