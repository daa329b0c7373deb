.. ===========================================================================
.. r06_clean_checkout_signoff.rst  Sign-off from a clean checkout
.. ===========================================================================

=====================================================
r06: Full Sign-off from a Clean Checkout (r05 Layout)
=====================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 1241177 with an empty build
folder and the Makefile's default of 8 threads. It rebuilt every result from
the committed files (synthesis, floorplan, placement, tree, route, GDS and
views) and then ran the whole sign-off command, both modes and every corner,
followed by the project's own checks. The whole target took 42 minutes.

The routed DEF of this run is identical to that of r05 in the working build
(same content after the header), so this run is also the full sign-off of
the r05 layout, which r05 had judged with the power and ir checks only. The
flow's own figures repeat those of r05 (setup +14.7 ps at SS and hold
+9.2 ps at FF, extracted).

2 Verdict
=========

::

  SIGNOFF PASS srspm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks that follow the sign-off command gave:

=====================================  =======  ==========================================
Check                                  Result   Figure
=====================================  =======  ==========================================
check_floorplan.py --stage place       PASS     0 rules failed; straps 17.6% of corridor
slvt_share.py                          PASS     0.00% of 83,527 cells (cap 25%)
region_density.py                      PASS     largest 54.6% (west strip), bar 65%
corridor_use.py --max-other 0          FAIL     53.7% as counted then; 15.4% (see 4)
scan-shift on 6_final.v                PASS     16 chains, 529 to 810 flops, no mismatch
xprop on 6_final.v                     PASS
pass-latency on 6_final.v              PASS
port-skew on 6_final.v and SPEF        PASS     +9.0 ps SS, +5.3 ps FF (limit 30 ps)
=====================================  =======  ==========================================

The corridor row is the one open item (signoff/pending, pass_through_corridor).

3 Figures
=========

From build/signoff/srspm/report.json of this run.

=================================  ==============================================
Figure                             Value
=================================  ==============================================
Setup slack, func                  SS +19.4 ps, TT +120.4 ps, FF +163.7 ps
Setup slack, shift                 SS +5,331 ps, TT +5,450 ps, FF +5,518 ps
Hold slack, both modes             SS +29.2 ps, TT +16.3 ps, FF +9.0 ps
Clock skew / port skew             20.7 ps / 9.8 ps
Clock pin slew, worst              39.7 ps
Placed cells / cell area           83,527 / 11,866.8 um²
Utilization                        62.54% (cells, taps and macros over the core)
Die / core                         271.08 x 135.54 um / 266.76 x 131.22 um
Wire length / vias                 653,202 um / 803,269
Router violations / deck DRC       0 / 0
Static drop                        1.05% (7.3 mV)
Power at the workload              97.4 mW, of it SRAM 69.1 mW, clock 6.1 mW
Measurement cycles                 39,975
Lines / branches covered           97.2% / 95.6%
Mutants killed, all / control      90% / 75%
=================================  ==============================================

The worst setup paths in the functional mode at SS, from the run's
timing/func/SS/setup.rpt, read by scripts/worst_paths.py. Skew is the
capture clock's arrival less the launch clock's, with the reconvergence
pessimism given back; a negative skew costs setup.

==  ===========================================  ===================================  ======  =====  ======  =========================================
#   Start                                        End                                  Slack   Skew   Stages  Largest arc after the launch
==  ===========================================  ===================================  ======  =====  ======  =========================================
1   u_zctrl lane 2 sin1[9]                       lane 2 is_high[20]                   +19.4   -6.3   17      FAx1 sum, 57.7 ps
2   u_ifft twiddle_sin[0][9]                     u_ifft im_sin[0][2][19]              +20.5   -9.0   16      AND2x2 at fan-out 27 (17.7 fF), 72.5 ps
3   u_zctrl lane 2 cos1[6]                       lane 2 ic_high[20]                   +21.8   -6.4   14      OA222x2, 65.9 ps
4   u_seq ref_cos[9]                             u_corr n_high[2][18]                 +22.1   -28.7  17      XNOR2x2 at fan-out 11 (7.8 fF), 65.2 ps
5   u_zctrl lane 0 cos1[4]                       lane 0 ic_low[12]                    +22.3   -12.1  16      FAx1 sum, 76.2 ps
==  ===========================================  ===================================  ======  =====  ======  =========================================

All five are register-to-register paths of 14 to 17 stages: the zoom
lanes' first multiplier stage (sin1 or cos1 times the sample, into the high
and low partial sums), the IFFT's twiddle multiply, and the correlator's
reference multiply from the sequence generator next to it, which also loses
28.7 ps to skew. Clock-to-output takes 80 to 84 ps of each, no wire adds a
delay of its own in the report, and the margin goes to the arithmetic cells
(FAx1, OA, XNOR and MAJ arcs of 30 to 76 ps each) and, in the IFFT, to one
AND2x2 driving 27 loads. No path touches an SRAM or the pass-through.

The worst hold paths at FF are the same in both modes, because they are
scan connections, flop output straight to the next flop's scan input:

==  ==============================  ================================  =====  =====
#   Start                           End                               Slack  Skew
==  ==============================  ================================  =====  =====
1   lane 2 flags0[1]                lane 3 qc_low[0] (SI)             +9.0   +14.6
2   u_ifft a_addr_q[1]              u_bank_a1 rdata_q[29] (SI)        +9.3   +19.7
3   u_cordic operand_b[7]           lane 0 acc_re[33] (SI)            +9.3   +27.6
==  ==============================  ================================  =====  =====

Their margin is set by the flow's hold target of 10 ps at FF
(settings.tcl, hold_margin), less up to 1 ps of extraction difference.

4 Pass-through Bus
==================

The stage 1 to stage 2 paths of the bus in the functional mode at each
corner, with that corner's Liberty alone, from flow/bus_report.tcl on this
layout and its SPEF, condensed by scripts/worst_paths.py --bus:

======  ============  ===========  ==========================  ===========
Corner  Worst setup   Worst hold   Worst slew (stage 2 D pin)  Worst load
======  ============  ===========  ==========================  ===========
SS      +110.6 ps     +223.7 ps    163.4 ps                    27.0 fF
TT      +295.2 ps     +151.2 ps    108.4 ps                    27.1 fF
FF      +398.5 ps     +107.0 ps    84.0 ps                     27.1 fF
======  ============  ===========  ==========================  ===========

Each bit crosses on M6 behind the stage-1 flop and three to four repair
buffers (BUFx2 to INVx4), and the largest load on any of them is 27 fF,
against the 42 fF of the plan's unbuffered 240 um. The slew limit is
320 ps.

The corridor check counted 53.7% of the corridor's M6 wire as other nets'
in this run. That count was wrong: the repair buffers cut each bit into
four or five nets, and only the nets with a pass-through port or stage pin
were taken as the bus. The check now looks through buffers that the flow
added (commit 5760015), and gives 15.4% on this layout. Run r07 records the
corridor attempts.

5 Not Checked
=============

The sign-off command reports lock, frozen, antenna, rebuilt, levels and
faults as not applicable to this configuration. SRAM timing, power and drop
rest on the typical-only views, derated in the constraints, and are
estimates.
