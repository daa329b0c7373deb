.. ===========================================================================
.. r21_eco_unmapped_access.rst  Metal-only ECO for CFG_STATUS[1]
.. ===========================================================================

=====================================================================
r21: Metal-Only ECO, CFG_STATUS[1] on Spare Cells
=====================================================================

1 Reason
========

A ring master could not tell an access to an address outside the register
map from a good one: such a frame was acknowledged, its write ignored and
its read 0. Release 2.0 sets CFG_STATUS[1] at the edge that answers such a
frame and clears it by a ring reset or by an answered read of CFG_STATUS,
which returns the bit from before the clear (srspm: Interface, section
4.6). The change is made as a metal-only ECO on the signed-off base of run
r20, whose RTL and scripts stay as they are.

2 Change
========

``eco/rtl.patch`` adds the bit to ``ring_regs``, and ``eco/tb.patch`` adds
``test=unmapped``, which runs the ring test and then the unmapped accesses
at the map's edges, the clear on read, a ring reset, a core reset and
unmapped frames between normal traffic. ``eco/design.json`` lists that run
in place of ``test=ring``, since the sign-off command allows twelve runs.
``make eco`` copies ``rtl/``, ``tb/`` and ``tests/`` into
``build/eco/src``, applies both patches, synthesizes the copy (the ECO's
netlist for equivalence, since no tool computes a functional patch), and
runs ``eco/unmapped_access.tcl`` on the base's final database.

The script maps the change onto the spare cells nearest the ring node,
given in the following table. Each cell's inputs leave its group's tie
net for the nets named, and its output drives a new net. The addresses'
true values come from inverters that the netlist already has on the
registers' QN outputs, the ring valid from its port's input buffer and
the ring reset from its synchronizer's last register.

=======================  =======  =====================================================
Spare cell               Kind     Function
=======================  =======  =====================================================
spare_r0_nor2_1          NOR2     answer_q and the data beat's register both set
spare_r0_nand2_1         NAND2    no answered data beat
spare_r0_nor2_0          NOR2     answered read (write_q low)
spare_r0_nand2_0         NAND2    addr[7] or addr[6] set
spare_r2_nor2_1          NOR2     addr[7:5] zero
spare_r0_inv_1           INV      addr[7:5] not zero
spare_r3_nor2_0          NOR2     addr[4:3] zero
spare_r2_nor2_0          NOR2     addr[2] and addr[1] set
spare_r3_nand2_0         NAND2    addr[2:0] not 7
spare_r2_nand2_0         NAND2    addr[3:1] not 7
spare_r0_aoi22_0         AOI22    addr[4:0] outside 0x00 to 0x06 and 0x10 to 0x1D
spare_r1_nor2_1          NOR2     address mapped
spare_r3_nor2_1          NOR2     answered frame to an unmapped address (set)
spare_r3_nand2_1         NAND2    addr[7:3] not zero
spare_r1_nand2_0         NAND2    addr[2:0] not 6
spare_r1_nor2_0          NOR2     address is CFG_STATUS (0x06)
spare_r2_nand2_1         NAND2    no answered read of CFG_STATUS (clear, low)
spare_r0_inv_0           INV      the bit, from the flop's QN
spare_r0_aoi21_0         AOI21    neither set nor held
spare_g00_05_nor2_0      NOR2     next state, cleared by the ring reset
spare_r0_ff_0            SDFHx1   CFG_STATUS[1], clk_ring, chain 15 position 125
spare_r1_inv_0           INV      the ring output register's old bit 1 input, inverted
spare_r0_oai21_0         OAI21    bit 1 of the ring output register's new input
=======================  =======  =====================================================

The output register's bit 1 now takes the old input or the bit on an
answered read of CFG_STATUS, whose read data bit 1 was 0. 23 spare cells
are in use, 22 gates and one flop, 22 of them in the ring groups and one
NOR2 in grid group g00_05 beside them. 43 nets lost their wires and were
routed again with the corridor held, and ``make eco`` took 30 s on 8
threads.

3 Bench on Both Netlists
========================

The patched bench ran on the base's final netlist through the ECO
configuration's gate simulation (``-D layout=build/flow/6_final``), and
the unmapped run failed from all four starts.

::

  FAIL  gatesim      23 of 24 items passed, 439 s
        fail final/test=unmapped: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR
        t=60383000 core_cycle=85143: CFG_STATUS after an unmapped read of 07: register 06 reads
        0001, expected 0003

On the ECO's netlist all twelve runs passed from all four starts (below).
``make eco-bench-base`` shows the same failure on the base RTL.

4 Verdict
=========

The first whole run of ``signoff/srspm_eco.toml`` failed one item: the
spare NAND2 read ring_in_valid straight from the port, and every digital
port must meet a buffer first (``port_buffers``). Every other check of
that run passed. The script now takes the input buffer's output (commit
b6a287c), and the second run, with ``--record``, took 18 minutes on 8
threads.

::

  PASS  slack        36 of 36 items passed, 201 s
  PASS  frozen       5 of 5 items passed, 217 s
  PASS  bench        16 of 16 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 274 s
  PASS  gatesim      24 of 24 items passed, 812 s
  PASS  rtl          7 of 7 items passed, 820 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS srspm_eco: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed on the ECO layout: ``check_floorplan.py``,
``slvt_share.py``, ``region_density.py``, ``corridor_use.py`` (no other
net on the corridor), ``spare_cells.py`` (23 spare cells in use), xprop,
pass-latency and scan-shift, which found the flop in use on a chain::

  scan-shift: spare_r0_ff_0 on chain 15, position 125
  scan-shift PASS  build/eco/flow/6_final.v

5 Frozen Figures and Timing
===========================

The frozen check compared the ECO's final DEF with the base's and kept
the base layers, the clock tree, the pins, the pin order and the outline.
Its figures, and the goals on them, are given in the following table.

====================  =====  ====
Figure                Value  Goal
====================  =====  ====
cells_added           0      0
cells_removed         0      0
cells_moved           0      0
cells_resized         0      0
nets_rerouted         45     none
====================  =====  ====

The sign-off figures before (r20) and after the ECO are given in the
following table.

================================  ==============  ==============
Figure                            Base (r20)      ECO (r21)
================================  ==============  ==============
Setup at SS / TT / FF, func       +12.4 / +129.7  +12.4 / +130.7
                                  / +173.2 ps     / +173.4 ps
Hold at SS / TT / FF, func        +28.5 / +16.2   +28.5 / +16.6
                                  / +3.4 ps       / +3.6 ps
Scan shift setup at SS            +5,371.9 ps     +5,371.2 ps
Hold at FF, shift                 +8.3 ps         +8.3 ps
Clock skew                        64.2 ps         64.2 ps
Port register skew at SS          21.7 ps         21.7 ps
Placed cells                      85,182          85,182
Registers                         12,662          12,663
Wire length                       707,640 um      707,954 um
Power at the workload             95.84 mW        95.84 mW
Static IR drop, VDD / VSS         1.32% / 1.21%   1.32% / 1.21%
Mutants, all / control            86.7% / 75%     90.0% / 75%
Coverage, lines / branches        97.18 / 95.58%  97.19 / 95.59%
================================  ==============  ==============

Timing, skew, power and drop are unchanged to the figures given, since
the ring runs at 100 MHz and its new paths have nearly 10 ns to spare.
The extra register is the status flop, and the wire length grew by 314 um.
The frozen check counted 45 nets with new wires: the 22 new nets, the 21
old nets whose pins changed, and two neighbouring nets (net3177 and
net3940) that the detailed router moved while it routed them, as a
comparison of the two DEFs' wires showed.

6 Not Checked
=============

The spare cells were picked by the script nearest the ring node, and
their mapping was written by hand from the patched RTL, so its
correctness rests on the equivalence proof against the resynthesized copy,
the RTL match and the bench on the ECO's netlist, all of which passed. The
Python model does not cover the ring's registers and was not changed.
