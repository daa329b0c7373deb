.. ===========================================================================
.. r32_strip_blockage_gate_keep.rst  Strip blockages and kept clock gates
.. ===========================================================================

=====================================================================
r32: Strip Blockages and Kept Clock Gates
=====================================================================

1 Run
=====

Both grades were laid out again on the pins of release 3.0 with the
changes of r31's section 4: soft blockages over both strips in the base,
every clock gate kept through the clock tree stage's repairs, and a clock
buffer of its own for each pass-through gate of the grade. The flow's
routed timing is given in the following table, in ps, one corner a
session on extracted parasitics.

=====================  ==========  ==========
Figure                 Base        Grade
=====================  ==========  ==========
Setup at SS, tree      +12.2       +9.2
Setup at SS, routed    -38.6       -18.3
Hold at FF, routed     -16.0       +8.1
=====================  ==========  ==========

2 Base
======

The blockages kept other logic out of the west strip, and the IFFT paths
of r31 met. The worst setup paths now ran from the sequence generator's
u_seq.s4_valid into its reference registers (-38.6 ps), whose clock gate
stayed the synthesized ICGx1, where the repairs of earlier layouts had
upsized it. Hold missed by 16.0 ps at FF from u_pt_east.data_q[0] into
u_pt_east.valid_q. Keeping the gates at their synthesized size was
therefore dropped again: the gates need sizing before the tree is built,
which no stage does yet.

3 Grade
=======

The east stage's own clock buffer took its clock from a distant leaf
(94.7 ps through the BUFx4), and ``make fast-port-offset`` at SS put the
east output registers 10.7 ps before to 39.2 ps after the flop mean
(317.5 ps), over the plan's 30 ps:

::

  FAIL  pt_out  clk_core   513 registers  -10.7 to  +39.2 ps, worst  +39.2 ps at u_pt_east.data_q[0]$_DFF_P_/CLK
  PASS  pt_in   clk_core   513 registers  +13.6 to  +18.0 ps, worst  +18.0 ps at u_pt_west.data_q[159]$_DFF_P_/CLK

Their outputs missed setup by up to 18.3 ps (pt_out_data[141]). The west
stage stayed within its window.

4 Not Run
=========

No whole sign-off run judged these layouts. The sign-off command's power
and drop checks ran on both (section 5).

5 Power and Drop
================

``signoff run --only power,ir`` ran on both layouts (4 cores each, side by
side) and passed both checks, with the figures of the following table
against release 3.0's sign-off runs (r20 and r28).

==========================  ==============  ==============  ==============  ==============
Figure                      Base, r20       Base, r32       Grade, r28      Grade, r32
==========================  ==============  ==============  ==============  ==============
Power at the workload, TT   95.8 mW         56.0 mW         107.2 mW        60.5 mW
Goal                        none            72 mW           none            80 mW
SRAMs (with 18 mW assumed)  69.2 mW         28.6 mW         n/a             29.8 mW
Clock                       5.52 mW         5.92 mW         n/a             6.22 mW
Leakage                     1.715 mW        1.730 mW        1.897 mW        1.878 mW
Static IR drop              1.32% VDD       1.57%           1.13% VDD       1.89%
==========================  ==============  ==============  ==============  ==============

::

  PASS  power        4 of 4 items passed, 699 s
  PASS  ir           2 of 2 items passed, 1037 s
  figures: power_mw=56.026

The SRAM clock gates took each grade about 40 to 47 mW below release 3.0,
as the power plan (specification, section 11.1) estimated. The power is
that of layouts which miss timing, so the figures will move a little on a
closed layout.
