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

5 Not Checked
=============

The RTL match compared the netlist with scan_en at 0, and 1,665 of its
39,622 compare points rest on 20,000 random cycles rather than a proof.
SRAM timing, power and drop rest on the typical-only views. Antennas were
not judged, because the kit has no antenna rules. Power by group was last
made on the r11 netlist (r13: East Stage Clock Gate in LVT, Port Skew
Back Inside 30 ps, section 5).
