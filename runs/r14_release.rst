.. ===========================================================================
.. r14_release.rst  Release 1.2 sign-off from a clean checkout
.. ===========================================================================

===================================================
r14: Release 1.2, Sign-off from a Clean Checkout
===================================================

1 Run
=====

``make release`` ran in a fresh clone of tag v1.2 (commit 2b17610) with
an empty build folder and the Makefile's default of 8 threads. The lock
check compared the project with the locked limits. The target rebuilt
every result from the committed files (synthesis, floorplan, placement,
tree, route with its ECO, GDS and views), ran the whole sign-off command
with the release bars, both modes and every corner, and then the
project's own checks. It took 35 minutes.

2 Verdict
=========

Among the report's lines are the following.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  gatesim      24 of 24 items passed, 1303 s
  PASS  clocks       16 of 16 items passed, 1340 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, as given in the following table, and the target
ended with ``0 sign-off steps failed``.

=====================================  =======  ==========================================
Own check                              Result   Figure
=====================================  =======  ==========================================
check_floorplan.py --stage place       PASS     0 rules failed
slvt_share.py                          PASS     0.00% of 84,519 cells (cap 25%)
region_density.py                      PASS     0 of 10 regions over 65%
corridor_use.py --max-other 0          PASS     0.0%, no other net on the corridor
scan-shift on 6_final.v                PASS     16 chains, no mismatch
xprop on 6_final.v                     PASS
pass-latency on 6_final.v              PASS
=====================================  =======  ==========================================

srspm is therefore signed off at release 1.2.

3 Against r13
=============

The routed DEF of the clone equals that of r13 in the working build (the
same SHA-1), and 90 of the 91 figures of report.json are equal. The one
that differs is the RTL simulation's run time (8.6 s in r13, 9.0 s here).
The main figures of both runs are given in the following table.

=================================  ==========================  ==========================
Figure                             r13                         r14
=================================  ==========================  ==========================
Setup slack, func, SS / TT / FF    +13.6 / +109.6 / +152.1 ps  +13.6 / +109.6 / +152.1 ps
Hold slack at FF                   +7.7 ps                     +7.7 ps
Clock skew / port skew (func, SS)  75.3 / 27.9 ps              75.3 / 27.9 ps
Placed cells / wire length         84,519 / 705,340 um         84,519 / 705,340 um
Static drop, VDD / VSS             1.94% / 1.26%               1.94% / 1.26%
Power at the workload              95.3 mW                     95.3 mW
Measurement cycles                 39,975                      39,975
Verdict                            FAIL (rebuilt)              PASS
=================================  ==========================  ==========================

The figures of r13, which the project's overview and documents quote, are
therefore also those of this run. Nothing showed here that r13 did not
show.

4 Continuous Integration
========================

``.ci/run`` ran at the same time in another fresh clone of v1.2, with an
empty home folder. All 8 steps passed (model, function, flow, stages,
route, early, floorplan and equivalence) in 24 minutes, with the flow on
4 threads.

It ran once more at commit 3f819a9, which changes only documents and
comments of the route and ECO scripts against v1.2, and again passed all
8 steps.

5 Worst Paths
=============

The five worst setup paths in the functional mode at SS are given in the
following table, from this run's timing/func/SS/setup.rpt as read by
``scripts/worst_paths.py --period 0.7092``. Slack, skew and the largest
arc after the launch are in ps; the skew is capture less launch, with the
reconvergence pessimism given back.

==  ==================================  ===============================  ======  =====  ======  ====================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ====================================
1   pt_in_valid                         u_pt_west valid_q                +13.6   -41.9  9       hold buffer BUFx4, 39.7
2   lane 1 product_im[19]               lane 1 acc_im[37]                +17.6   -39.2  14      OA21x2, 81.0
3   u_pacc bin[1][25]                   u_pacc im_high_low[1][16]        +18.7   -5.3   17      XOR2x2, 8.6 fF, 67.2
4   u_cordic product[0]                 u_cordic y[23]                   +20.0   -7.5   17      OA332x1, 61.8
5   u_ifft twiddle_sin[1][9]            u_ifft re_sin[1][2][19]          +20.0   -15.5  16      AO222x2, 78.3
==  ==================================  ===============================  ======  =====  ======  ====================================

The three worst hold paths at FF are the same in both modes, in
timing/func/FF/hold.rpt and timing/shift/FF/hold.rpt of this run, and are
given in the following table.

==  ==================================  ===============================  ======  =====  ======  ====================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ====================================
1   u_pt_west data_q[88]                u_ifft chunk_im[1][0][21] (SI)   +7.7    +22.1  2       wire into SI, 0.3
2   u_ifft a_addr_q[15]                 u_bank_a1 SRAM                   +7.8    +20.8  5       hold buffer BUFx4, 18.4
3   u_pt_west data_q[92]                u_ifft chunk_im[1][2][8] (SI)    +7.9    +22.5  2       wire into SI, 0.6
==  ==================================  ===============================  ======  =====  ======  ====================================

These are the paths of r11, whose layout differs from this one in the
flavour of the east stage's clock gate only. The worst setup path gained
0.2 ps (+13.4 ps in r11), and the others are unchanged. The worst setup
path is a port input that carries six hold buffers, with its capture
clock 41.9 ps earlier than its launch; the next four are
logic paths of 14 to 17 stages. The worst hold paths are scan hops from
the west pass-through stage into the transform's registers, whose
capture clock is 22 ps later than their launch, and an SRAM address.

6 Not Checked
=============

The RTL match compared the netlist with scan_en at 0, and 1,665 of its
39,622 compare points rest on 20,000 random cycles rather than a proof.
SRAM timing, power and drop rest on the typical-only views. Antennas were
not judged, because the kit has no antenna rules. Power by group was last
made on the r11 netlist (r13: East Stage Clock Gate in LVT, Port Skew
Back Inside 30 ps, section 5); run r15 made it again on this layout.
