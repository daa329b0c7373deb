.. ===========================================================================
.. r16_repair_order_trial.rst  Constraints read after parasitics in repair
.. ===========================================================================

=====================================================================
r16: Trial of Repair with the Constraints Read After the Parasitics
=====================================================================

1 Reason
========

Run r15 found that the port budgets' reference register is taken when the
SDC is read, and that a session on the routed layout that reads the SDC
ahead of its parasitics takes a register 11 to 12 ps early at FF. The
repair stages read it in the same order: the tree stage right after the
tree is built, and the two global-route stages at their start. Their own
offset was not measured, but they repair hold at FF against a register
that is chosen without wires. The r13 layout holds 1,997 hold buffers on
the chains from the 513 pass-through inputs, out of 6,975 hold buffers in
all. pt_in_valid alone passes six on its way to the west stage, and the
worst setup path at SS is that one.

2 Change Tried
==============

The tree stage and both global-route stages estimated their parasitics
first and then read the SDC, so that the reference register is chosen on
the built tree with wires. The flow ran from the r13 placement to the final
database at 4 threads, in a build folder of its own, with the RTL and
every other setting unchanged. The change was not committed. The flow as
committed, run the same way at 4 threads, gave a DEF with the same
SHA-256 as r13's at 8 threads, so the thread count moves nothing.

3 Result
========

The trial's routed report, one corner a session (run r15), read as
follows.

::

  routed and extracted, one corner a session
  Group                                 Slack
  clk_core                              -22.3
  Group                                 Slack
  clk_core                                9.0

The figures of the trial against r13 are given in the following table.
Slack is the flow's routed report in the functional mode. Cells exclude
fillers and taps.

====================================  ==========  ==========
Figure                                r13         Trial
====================================  ==========  ==========
Setup at SS                           +11.0 ps    -22.3 ps
Second setup path at SS               n/a         +9.8 ps
Hold at FF                            +6.9 ps     +9.0 ps
Hold buffers, all                     6,975       6,860
Hold buffers on pass-through inputs   1,997       1,562
Hold buffers on pt_in_valid           6           4
Standard cells                        84,519      84,664
Router markers                        0           0
====================================  ==========  ==========

The inputs lost 435 hold buffers, but other paths gained 320, which were
not traced. The outputs' hold budgets count from the later reference too,
which can account for part of them. In all the trial had 145 more cells.
The one failing path runs from u_corr corr_wdata[121] to the write data of
u_ant_mem0. In the trial it passes two hold buffers, an INVx1 that drives
14 fF at a slew of 176 ps, two BUFx2 added by slew repair that pass 227 ps
and 143 ps on, and a third hold buffer. In r13 the same path runs through an INVx5 and
one hold buffer, with +294.4 ps of setup at SS. The repairs built that net
differently once the reference moved, and the port budgets do not reach
it.

4 Decision
==========

The change is not taken. The trial saved no cells, and its layout would
need a closure of its own and a whole sign-off run, while the layout of
release 1.2 is signed off with those buffers in place. The routed report
of r15 times that layout one corner a session, within 2.6 ps of the
sign-off command's setup and 0.8 ps of its hold. A later netlist change
that calls for a new layout should take the change with it.

5 Not Checked
=============

The trial was not run through the sign-off command, so its hold and setup
are the flow's figures only. The trial was run once, and no ECO was tried
on its failing path. The global-route overflow of the trial was not
compared with r13's.
