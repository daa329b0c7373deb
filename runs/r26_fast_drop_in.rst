.. ===========================================================================
.. r26_fast_drop_in.rst  The 1.6 GHz grade on the base's pins
.. ===========================================================================

=====================================================================
r26: The 1.6 GHz Grade on the Base's Pins
=====================================================================

1 Reason
========

Run r24 met timing but failed the drop-in test: 153 pins and 117 places in
the pin order differed from the base, because the pin placer spread the
pins along their edges from the grade's own netlist. The grade must take
the base's pins, and the layout had to be closed again on them.

2 Changes and Trials
====================

Each step below was built through detailed routing in a build folder of
its own, at 7 or 8 threads, and timed by the flow's routed report (SS
setup, FF hold, one corner a session). Sign-off was not run on the trials.

1. Pins copied from the base's floorplan, shape, layer and place, except
   the pass-through pins, which are placed by rule as in the base
   (``pin_source`` in ``flow/pins.tcl``, ``PIN_SOURCE`` in the grade's make
   file). All 1,208 pins then matched the base's floorplan DEF. Routed
   setup fell to -139.9 ps: the placer had filled both pass-through strips
   with IFFT and CORDIC logic, whose nets then went round the SRAM
   columns, because the corridor's M6 is shut to them.
2. Soft placement blockages over both strips (``strip_soft_blockage``):
   -22.8 ps, now at lane multiplier and power accumulation paths on the
   routed wires.
3. Setup repair on the extracted parasitics in the routing ECO's first
   round, threshold swaps first, then sizing (``eco_setup_moves``,
   ``eco_setup_margin`` 5 ps): -8.5 ps, at one endpoint, the enable of the
   west pass-through stage's clock gate. The tree builder had hung the
   gate on a distant leaf, and its clock pin saw a 97 ps slew.

The west gate was then tried in the following ways, each on step 3.

=====  ==================================================  =========  ========
Trial  West gate and hold repair                           Setup SS   Hold FF
=====  ==================================================  =========  ========
V1     gate placed below the corridor                      -37.9 ps   --
X1     own clock buffer added after the tree               failed     --
V2     gate in 4 copies of 128 flops, beside them          +6.2 ps    -9.0 ps
V3     V2, clock buffers at most 40 um apart               -2.3 ps    -8.6 ps
V4     V3, tree builder may copy clock gates               -31.1 ps   -8.4 ps
V5/V6  RVT buffers barred from the whole flow              failed     --
va     V2, LVT hold buffer in the ECO, 30 ps setup room    +4.4 ps    +2.0 ps
vb     own LVT clock buffer (BUFx4) before the tree        +5.1 ps    +0.1 ps
=====  ==================================================  =========  ========

X1 clocked the west flops about 100 ps late and its routing failed on
congestion. V5 and V6 barred RVT buffers from the clock tree as well,
and the west registers arrived 70 to 100 ps late. V2 to V4 missed hold at
the pass-through data inputs, whose RVT hold buffers cost about 2.7 times
at SS what they add at FF. The build folders of rows V1 to vb were lost when the build machine was
replaced; their figures are those read from the flow's routed reports
at the time.

Two combinations were then built on the same commit's flow, with RVT
buffers barred from every repair after the clock tree (the tree itself
keeps them) and the routing ECO's hold buffer in LVT with 30 ps of setup
room. Their routed reports gave:

=====  =========================================  =======  =========  ========
Run    West gate                                  Threads  Setup SS   Hold FF
=====  =========================================  =======  =========  ========
V8     4 copies of 128 flops (``flow/fast.tcl``)  8        +5.3 ps    +5.2 ps
V7     own LVT clock buffer (BUFx4) before tree   7        +12.4 ps   +6.2 ps
=====  =========================================  =======  =========  ========

3 Decision
==========

V8 is the committed setting in ``flow/fast.tcl`` and the layout that
``make fast`` builds at the default 8 threads, and its whole sign-off run
is recorded in run r27. V7 gave more setup room in the flow, but it was
built at 7 threads, its settings were not committed, and it was not run
through sign-off; taking it would need its own layout at 8 threads and a
sign-off run.
