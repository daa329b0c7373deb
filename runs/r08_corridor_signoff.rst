.. ===========================================================================
.. r08_corridor_signoff.rst  Full sign-off with the corridor routing
.. ===========================================================================

==============================================================
r08: Full Sign-off of the Layout Routed around the Corridor
==============================================================

1 Run
=====

The flow of commit fc8dda6 routes the pass-through first and the rest
around its corridor (run r07). Its layout was judged by the whole sign-off
command, both modes and every corner, with ``-D layout`` on a copy of the
final DEF and GDS, and the project's own checks then ran on the same
netlist, DEF and SPEF. The first layout failed one check, which the clock
tree stage now fixes at its cause. The second layout passed, and the run
renewed ``runs/signoff.csv`` (``--record``).

2 First Layout: Clock Pin Slew
==============================

::

  FAIL  clocks  slew/func/TT  67.4 ps (at most 60), u_ifft.b_addr_q[22]$_DFF_P_/CLK
  FAIL  record  wire_length_um 683,420 against 653,202 in runs/signoff.csv

The tree builder clusters sinks by distance alone, and leaf buffer
``clkbuf_leaf_38`` at x 30 um, y 94 um served a flop at x 54 um on the
other side of a transform bank, both at the corridor's heights. In r06 the
leaf wire crossed the bank on M6. With the corridor shut it had to leave
the corridor's height band to cross, and the detour gave 67.4 ps of clock
pin slew at TT against the 60 ps limit. The record check failed because
the corridor routing adds 30,000 um of wire, which a ``--record`` run
renews.

The clock tree stage (``flow/cts.tcl``, section "Leaf sinks across a
macro") now finds every leaf whose buffer and sink both stand at corridor
heights with an SRAM between them, and moves the sink to the nearest leaf
buffer of the same clock gate without an SRAM between. The first form
moved buffers and clock gates below the leaves as well, and cost the east
pass-through stage 22 ps to its outputs, because its clock gate moved
33.9 um to another leaf. The committed form moves flops only (23 of them,
20 within 9 um, three by 28 to 36 um).

==========================================  ===============  ===============  ===============
Flow figure (extracted) or sign-off check   First layout     Sinks and gates  Flops only
==========================================  ===============  ===============  ===============
Setup at SS, flow                           +7.7 ps          -14.4 ps         +8.8 ps
Hold at FF, flow                            +9.2 ps          -1.6 ps          +10.7 ps
Router markers                              0                0                0
Clock pin slew at TT, sign-off              67.4 ps (FAIL)   not run          41.8 ps
Sign-off setup / hold                       +17.0 / +9.2 ps  not run          +22.2 / +10.6 ps
==========================================  ===============  ===============  ===============

3 Verdict
=========

::

  SIGNOFF PASS srspm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote the figures.
The own checks gave the following results on the same layout.

=====================================  =======  ==========================================
Check                                  Result   Figure
=====================================  =======  ==========================================
check_floorplan.py --stage place       PASS     0 rules failed; straps 17.6% of corridor
slvt_share.py                          PASS     0.00% of 85,265 cells (cap 25%)
region_density.py                      PASS     largest 55.2% (west strip), bar 65%
corridor_use.py --max-other 0          FAIL     0.1% (72.9 um in 527 nets)
scan-shift on 6_final.v                PASS     16 chains, 529 to 810 flops, no mismatch
xprop on 6_final.v                     PASS
pass-latency on 6_final.v              PASS
port-skew on 6_final.v and SPEF        PASS     +21.7 ps SS, +14.6 ps FF (limit 30 ps)
=====================================  =======  ==========================================

The corridor row stays open in ``signoff/pending`` (section 5).

4 Figures
=========

The run's figures are given in the following table, from its
report.json.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Setup slack, func                  SS +22.2 ps, TT +118.9 ps, FF +162.1 ps
Setup slack, shift                 SS +5,328 ps, TT +5,457 ps, FF +5,528 ps
Hold slack, both modes             SS +31.2 ps, TT +17.6 ps, FF +10.6 ps
Clock skew / port skew             36.8 ps / 21.1 ps
Clock pin slew, worst              41.8 ps at TT (u_ifft.result[0][19])
Data slew, worst                   314.4 ps at SS (rebuffer364/A, limit 320)
Placed cells / cell area           85,265 / 12,062.0 um²
Utilization                        63.10% (cells, taps and macros over the core)
Die / core                         271.08 x 135.54 um / 266.76 x 131.22 um
Wire length / vias                 694,639 um / 843,480
Router violations / deck DRC       0 / 0
Static drop                        1.05% (7.3 mV)
Power at the workload              97.9 mW, of it SRAM 69.1 mW, clock 6.2 mW
Measurement cycles, RTL / netlist  39,975 / 39,975 (gate simulation, 4 starts)
Lines / branches covered           97.2% / 95.6%
Mutants killed, all / control      90% / 75%
=================================  ==============================================

The netlist figure is the one that the sign-off command's gate simulation
of the final netlist printed in each of its four runs of the workload (from
all ones and from three random starts).

The worst setup paths in the functional mode at SS are given in the
following table, from the run's timing/func/SS/setup.rpt as read by
scripts/worst_paths.py.

==  ==================================  ===============================  ======  =====  ======  ======================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ======================================
1   u_zctrl lane 1 sin1[2]              lane 1 is_low[20]                +22.2   -13.1  15      FAx1 sum, 88.9 ps
2   u_cordic operand_b[11]              u_cordic partial_high[18]        +23.7   -6.1   21      XOR2x1 at fan-out 5 (4.2 fF), 46.5 ps
3   u_zctrl lane 0 sin1[2]              lane 0 is_low[19]                +24.7   -14.8  15      FAx1 sum, 66.6 ps
4   u_det threshold_factor[1]           u_det product_low[23]            +25.1   -5.2   18      AO222x2, 55.0 ps
5   u_seq s1_residue[7]                 u_seq s2_zc_phase[15]            +26.4   -6.2   16      FAx1 sum, 86.5 ps
==  ==================================  ===============================  ======  =====  ======  ======================================

All five are register-to-register arithmetic of 15 to 21 stages: the zoom
lanes' first multiplier stage, the CORDIC's partial product, the
detector's threshold product and the sequence generator's phase. Their
margin goes to full-adder and complex-gate arcs, and the two lane paths
lose 13 to 15 ps to skew. No wire adds a delay of its own, and no path
touches an SRAM or the pass-through.

The worst hold paths at FF are the same in both modes, scan connections
from a flop to the next flop's scan input:

==  ==============================  ================================  =====  =====
#   Start                           End                               Slack  Skew
==  ==============================  ================================  =====  =====
1   u_pt_east data_q[77]            u_pt_east data_q[76] (SI)         +10.6  +5.8
2   u_cordic operand_b[15]          u_cordic operand_b[17] (SI)       +10.6  +4.5
3   u_seq ref_sin[10]               u_seq ref_sin[9] (SI)             +10.8  +5.7
==  ==============================  ================================  =====  =====

Their margin is the flow's hold target of 10 ps at FF (settings.tcl,
hold_margin).

5 Pass-through Bus
==================

The stage 1 to stage 2 paths of the bus in the functional mode gave the
figures in the following table at each corner, with that corner's Liberty
alone, from ``make bus-report`` on this layout and its SPEF.

======  ============  ===========  ==========================  ===========
Corner  Worst setup   Worst hold   Worst slew                  Worst load
======  ============  ===========  ==========================  ===========
SS      +126.0 ps     +202.3 ps    165.1 ps                    24.3 fF
TT      +310.6 ps     +135.2 ps    96.5 ps                     24.4 fF
FF      +414.2 ps     +94.0 ps     76.5 ps                     24.6 fF
======  ============  ===========  ==========================  ===========

Against r06 the bus gained 15 ps of setup at SS and lost 13 ps of hold at
FF, and its largest load fell from 27.0 fF to 24.3 fF. The slew limit is
320 ps.

Other nets hold 0.1% of the corridor's M6 wire (72.9 um in 527 nets, at
most 2.8 um in any one), against 15.4% in r06. The corridor check at
``--max-other 0`` fails, and the item stays open with the cause given in
run r07: the last detailed route, which mends what the shut route leaves,
has no free track to move bus nets to.

6 Not Checked
=============

The sign-off command reports frozen, antenna, rebuilt, levels and faults
as not applicable, and record as written rather than compared. SRAM
timing, power and drop rest on the typical-only views, derated in the
constraints, and are estimates. This run judged the working build, not a
clean checkout.
