.. ===========================================================================
.. r16_repair_order_trial.rst  Constraints read after parasitics in repair
.. ===========================================================================

=====================================================================
r16: Trial of Repair with the Constraints Read After the Parasitics
=====================================================================

1 Reason
========

Run r15 found that the port budgets' reference register is taken when the
SDC is read, and that a session that reads the SDC ahead of its parasitics
takes a register 11 to 12 ps early at FF. The repair stages read it in the
same order: the tree stage right after the tree is built, and the two
global-route stages at their start. They repair hold at FF against that
earlier reference, so the input hold paths get more delay than the sign-off
command asks for. The r13 layout holds 1,997 hold buffers on the chains
from the 513 pass-through inputs, out of 6,975 hold buffers in all.

2 Change Tried
==============

The tree stage and both global-route stages estimated their parasitics
first and then read the SDC, so that the reference register is chosen on
the built tree with wires. The flow ran from the r13 placement to the final
database at 4 threads, in a build folder of its own, with the RTL and
every other setting unchanged. The change was not committed.

3 Result
========

The figures of the trial against r13 are given in the following table.
Slack is the flow's routed report, one corner a session (run r15).

====================================  ==========  ==========
Figure                                r13         Trial
====================================  ==========  ==========
Setup at SS                           +11.0 ps    -22.3 ps
Second setup path at SS               n/a         +9.8 ps
Hold at FF                            +6.9 ps     +9.0 ps
Hold buffers, all                     6,975       6,860
Hold buffers on pass-through inputs   1,997       1,562
Router markers                        0           0
====================================  ==========  ==========

The inputs lost 435 hold buffers, but other paths gained 320, which were
not traced. The outputs' hold budgets count from the later reference too,
which can account for part of them. The one failing
path runs from u_corr corr_wdata[121] to the write data of u_ant_mem0. An
INVx1 drives 14 fF at a slew of 176 ps, and two BUFx2 added by slew
repair pass 227 ps and 143 ps on. Its cause is the placement and route of
that net, which moved with the repair, and not the port budgets.

4 Decision
==========

The change is not taken. It saves 115 cells, and its layout would need a
closure of its own and a whole sign-off run, while the layout of release
1.2 is signed off with those buffers in place. The routed report of r15
already times the layout as the sign-off command does. A later netlist
change that calls for a new layout should take the change with it.

5 Not Checked
=============

The trial was not run through the sign-off command, so its hold and setup
are the flow's figures only. The trial was run once, and no ECO was tried
on its failing path.
