.. ===========================================================================
.. r05_grid_across_corridor.rst  M6 supply straps across the corridor
.. ===========================================================================

======================================================
r05: M6 Supply Straps Across the Pass-through Corridor
======================================================

1 Change
========

r04 failed the static drop at 6.53%, at a point inside the pass-through
corridor, where the grid had no M6 straps over 65.5 um of height (r04,
section 3). The grid's M6 straps now cross the corridor at their 5.4 um
pitch, like everywhere else. They take 17.6% of the corridor's height, and
the floorplan check bounds that share at 20%.

2 Result
========

The flow was rerun from the floorplan (commit ba6b833, DEF
identical between two runs), and the sign-off command ran its power and ir
checks on the result. The following table compares the two runs.

=========================  ============  ============
Figure                     r04           r05
=========================  ============  ============
Static drop, VDD           6.53%         1.05%
Drop in mV                 45.7          7.3
Power at the workload      97.2 mW       97.4 mW
Setup slack, SS (flow)     +20.4 ps      +14.7 ps
Hold slack, FF (flow)      +10.2 ps      +9.2 ps
Router markers             0             0
Other nets in corridor     69.8%         53.7%
=========================  ============  ============

The run's lines are these.

::

  PASS  power        4 of 4 items passed, 538 s
  PASS  ir           2 of 2 items passed, 799 s
  figures: power_mw=97.421

3 Not Checked
=============

Only the power and ir checks of the sign-off command ran on this layout.
The slack figures above are the flow's own, on extracted parasitics, and
the full sign-off run on this layout is the next one. The drop rests on
the SRAMs' Liberty power and the specification's per-macro figures, so it
is an estimate.
