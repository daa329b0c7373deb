.. ===========================================================================
.. r25_fast_slvt_tree_trial.rst  Trial of an SLVT clock tree in the grade
.. ===========================================================================

=====================================================================
r25: Trial of an SLVT Clock Tree in the 1.6 GHz Grade
=====================================================================

1 Reason
========

In run r24 the clock reached the registers 322.7 ps after the clk_core pin
at SS (mean, clock tree stage), over half the period, and every path
whose launch and capture branches part early pays the 5% derate on that
much of the tree. A tree of SLVT buffers would be shorter. The trial asked
whether it gives setup room, and what it costs in skew.

2 Change
========

On the settings of run r24, the tree's root, branch and SRAM clock buffers
were the SLVT flavours of the same cells (BUFx4, BUFx6f, BUFx8 and BUFx12f),
in a build folder of its own. Synthesis, floorplan and placement were
those of r24.

3 Result
========

The tree stage reported the figures of the following table, and the
routed layout was timed by the flow at SS and FF, one corner a session.

=================================  ==============  ==============
Figure                             r24, LVT tree   r25, SLVT tree
=================================  ==============  ==============
Mean register arrival at SS        322.7 ps        286.6 ps
Mean register arrival at FF        202.6 ps        187.9 ps
Port registers off the mean, SS    7.6 ps          27.5 ps
Port registers off the mean, FF    4.3 ps          25.0 ps
Clock pin slew, largest            39.5 ps         67.9 ps
Cells added by the tree stage      6,385           5,748
Routed setup at SS (flow)          +6.2 ps         -8.0 ps
Routed hold at FF (flow)           +6.5 ps         +9.2 ps
SLVT share, final                  16.24%          16.75%
=================================  ==============  ==============

The shorter tree did not turn into setup room. The tree builder spread the
registers further (the west stage's valid flop 27.5 ps from the mean, near
the plan's 30 ps), its largest clock pin slew rose from 39.5 to 67.9 ps by
the stage's estimate (sign-off holds 60 ps at TT, which was not run), and
the routed layout missed setup by 8.0 ps at the IFFT's bank address
registers, which the LVT tree had met. Sign-off was not run on this
layout.

4 Decision
==========

The tree stays LVT, as in the 1.41 GHz grade. The trial's settings were
not committed.
