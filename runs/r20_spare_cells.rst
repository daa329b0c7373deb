.. ===========================================================================
.. r20_spare_cells.rst  Base layout with spare cell groups
.. ===========================================================================

=====================================================================
r20: Base Layout with Spare Cell Groups
=====================================================================

1 Reason
========

The layout of release 1.3 (run r13) held no spare cells, so any functional
change after tape-out would have needed new base layers. This run puts the
spare pattern of the specification's section 9.6 into the base layout, so
that release 2.0 can make its change as a metal-only ECO (run r21). The
outline, the RTL and the constraints are those of r13.

2 Change
========

``flow/spares.tcl`` is sourced by the placement stage after global
placement and before the scan chains are stitched. It puts a group of 15
cells (two SDFHx1 scan flops, two INVx1, a BUFx2, two NAND2x1, two NOR2x1,
an AOI21x1, an OAI21x1, an AOI22x1, an AO22x1, a TIEHIx1 and the TIELOx1
that ties every spare input) at each free point of a 30 by 22 um grid,
and six clk_ring groups beside the ring node and its registers, one beside
the sequencer and one beside the report stage. The gates and tie nets are
dont_touch, the flops are left free for the tree builder and join the
chains of their own clock. ``scripts/spare_cells.py`` counts, measures and
checks the groups, and runs among the own checks of ``make signoff``.

Four layouts were built and judged before this one, and each showed a
fault that the next change removed or that led to a different change.

=====  ===========================================  ==============================================
Try    Layout                                       Result
=====  ===========================================  ==============================================
1      58 groups, eight of them in the              sign-off hold at FF -8.2 ps, 12 endpoints:
       pass-through strips                          spare flops' scan inputs behind the east
                                                    stage's early clock
2      as 1, with ``repair_timing -hold`` to 5 ps   394 hold buffers, two on pass-through inputs
       on the extracted parasitics, strip nets      with little setup room; flow setup at SS
       released                                     -14.1 ps; dropped
3      54 groups, none in the strips,               229 hold buffers for the one endpoint under
       ``repair_timing -hold`` with the bus held    5 ps, which it could not mend; flow hold at
                                                    FF +0.9 ps; dropped
4      as 3, no hold repair after routing           sign-off hold at FF -3.3 ps (u_ant_mem3
                                                    write data) and -1.0 ps (pt_in_data[81]);
                                                    scan enable slew 338 ps at u_corr's gate;
                                                    two nets left on the corridor by 28 nm jogs
5      as 4, with the corridor's stubborn nets      this run
       routed alone and two ECO rounds on the
       extracted parasitics
=====  ===========================================  ==============================================

The strips hold the two bus stages alone, whose flops are port registers
on a budgeted clock, so spare flops there were dropped rather than
repaired (commit 77977d5). The routing ECO stage now reads the SDC again
on the extracted parasitics, so that the port budgets' reference register
is the one that sign-off takes, and buffers each hold endpoint under 5 ps
(14 ps at SRAM inputs) whose setup at SS has 60 ps of room. A second
round upsizes the driver of any slew or load miss left, because a repair
buffer that ``repair_design`` put at the driver end of the scan enable's
long wire made its slew worse (446 ps) in one trial (commit 1dfb249). Nets
that the corridor rounds keep putting on the corridor's M6 are routed
alone at the end, with every other net held (commit 0684c30).

The ECO stage's log of this run read as follows.

::

  eco: round 1, 121 hold endpoints buffered
  eco: round 1, 376 nets routed again
  route_clear_of_corridor: round 1 leaves 0 other nets on the corridor
  eco: round 1 leaves 0 slew and load misses and 26 hold endpoints
  eco: round 2, 26 hold endpoints buffered
  eco: round 2 leaves 0 slew and load misses and 5 hold endpoints

3 Verdict
=========

``signoff run signoff/srspm.toml`` ran in the working build on the
layout of commit 1dfb249 and took 20 minutes on 8 threads.

::

  PASS  slack        36 of 36 items passed, 205 s
  PASS  clocks       16 of 16 items passed, 786 s
  PASS  faults       14 of 14 items passed, 104 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed on the final layout: ``check_floorplan.py``,
``slvt_share.py`` (0.00% of 85,182 cells), ``region_density.py`` (south
band east densest at 55.0%), ``corridor_use.py`` (no other net on the
corridor), ``spare_cells.py`` (54 complete groups, 18.4 um at most from a
group), scan-shift, xprop and pass-latency. The hand-off views are no
longer judged here, since release 2.0 hands off the ECO's.

``spare_cells.py`` on the final DEF gave the following.

::

  placed cells              85182
  spare cells                 810  (0.95% of placed cells)
  placed cells, no spares   84372
  spare groups                 54  complete 54
  spare area                   99.2 um2  (0.80% of standard-cell area)
  utilization                63.34%  with spares
  utilization                63.05%  without spares
  farthest point              18.4 um from a complete group, at (61.7, 2.3)

4 Cost Against r13
==================

The spares' cost is given in the following table, from the sign-off
reports of r13 (as repeated by r19) and of this run.

================================  ===================  ===================
Figure                            r13                  r20
================================  ===================  ===================
Setup at SS, func                 +13.6 ps             +12.4 ps
Setup at TT / FF                  +109.6 / +152.1 ps   +129.7 / +173.2 ps
Hold at FF, func                  +7.7 ps              +3.4 ps
Hold at FF, shift                 +7.7 ps              +8.3 ps
Scan shift setup at SS            +5,362.7 ps          +5,371.9 ps
Clock skew                        75.3 ps              64.2 ps
Port register skew at SS / FF     27.9 / 24.2 ps       21.7 / 22.2 ps
Clock pin slew at TT              29.2 ps              33.2 ps
Data slew at SS                   289.8 ps             280.3 ps
Placed cells                      84,519               85,182 (84,372 without spares)
Cell area                         12,024.2 um²         12,146.5 um²
Utilization                       62.99%               63.34% (63.05% without spares)
Densest region                    55.2%                55.0%
Static IR drop, VDD / VSS         1.94% / 1.26%        1.32% / 1.21%
Power at the workload             95.3 mW              95.8 mW (clock 5.52 mW)
Wire length                       705,340 um           707,640 um
================================  ===================  ===================

Setup at SS lost 1.2 ps and hold at FF 4.3 ps. The worst setup path is now
u_seq.ref_data[2] to u_corr.n_middle[0][18] (+12.4 ps), whose launch
branch behind the sequencer's gate arrives 12 ps after the correlator's.
The worst hold path at FF is pt_in_data[70] into the west stage
(+3.4 ps), one of the pass-through inputs that the ECO stage's margin did
not reach. The skew figure fell by 11 ps with the new tree, and port
skew stayed inside the plan's 30 ps.

5 Clock Insertion by Sink Group
===============================

``make clock-insertion`` timed the final database with the route stage's
SPEF at SS, one corner in the session. Each figure is the arrival at the
clock pin midway between early and late, in ps, against the mean of the
12,229 clk_core flops (322.1 ps).

=========================  ======  =====  =====  =====  =======
Group                      Count   Min    Mean   Max    To mean
=========================  ======  =====  =====  =====  =======
SRAM clock pins            13      291.5  316.9  336.7  -5.2
Clock gate clock pins      25      116.4  232.0  283.1  -90.1
Gated flops                10,114  300.1  321.1  343.2  -0.9
Ungated flops              2,115   279.3  326.4  344.9  +4.4
Spare flops (ungated)      96      279.3  327.9  343.2  +5.9
Port registers             1,130   313.9  327.9  344.7  +5.8
IFFT branch                2,138   300.1  311.2  341.2  -10.9
Lanes 0 and 2 branches     1,386   310.6  313.8  316.9  -8.3
Lanes 1 and 3 branches     1,386   318.4  326.3  331.7  +4.2
Sequencer branch           367     334.5  337.0  341.1  +14.9
Correlator branch          723     320.6  324.9  340.3  +2.9
u_ingest, ungated          326     310.5  338.5  344.9  +16.4
s_axis port registers      39      335.1  341.7  344.7  +19.7
=========================  ======  =====  =====  =====  =======

The gated and the ungated flops lie within 5.3 ps of each other on
average, so the tree builder balanced the gated branches against the free
clock as a whole, not at the gates, whose clock pins spread over 167 ps.
The spread of the flops, 65.6 ps from end to end, lies in three places.
The earliest flop of the design is a spare one (spare_g04_02_ff_0, alone
on its leaf at 279.3 ps, 21 ps ahead of the next); without the spares the
flops span 44.8 ps. The latest are the stream ingest and its s_axis port
registers (+16 to +20 ps), and between gated branches the means span
25.8 ps, from the IFFT (-10.9 ps) to the sequencer (+14.9 ps).

The worst setup path at SS runs from the sequencer's branch (+14.9 ps) to
the correlator's (+2.9 ps) and so pays about 12 ps of skew. Balancing the
sequencer's gate against the correlator's, or building the gated branches
to the mean of the free clock with the tree builder's own target, would
give that back. The SRAM clock pins arrive at their read registers or up
to 43 ps before them, against the plan's 50 to 150 ps (specification,
section 10.3), because each tap buffer stands beside its wrapper's gate
driver and the pin buffer adds its own delay. Taking each tap one level
higher in the tree would move them earlier. This run changes nothing in
the tree; the figures are given for the next layout.

6 Not Checked
=============

The SRAM views are typical only, so every SRAM slack, power and drop
figure is an estimate. Five hold endpoints were left under the ECO
stage's 5 ps margin after its second round (the pass-through inputs, at
+3.4 ps and up at sign-off). The flow's own routed report read setup at
SS 4.5 ps below sign-off (+7.9 ps) and hold at FF 1.2 ps above it (+4.6
ps) at the pass-through inputs.
