.. ===========================================================================
.. r12_release.rst  Release 1.1 sign-off from a clean checkout
.. ===========================================================================

===================================================
r12: Release 1.1, Sign-off from a Clean Checkout
===================================================

1 Run
=====

``make release`` ran in a fresh clone of tag v1.1 (commit e58e7ac) with an
empty build folder and the Makefile's default of 8 threads. The lock check
compared the project with the locked limits. The target rebuilt every result
from the committed files (synthesis, floorplan, placement, tree, route with
its ECO, GDS and views), ran the whole sign-off command with the release
bars, both modes and every corner, and then the project's own checks. It
took 36 minutes.

2 Verdict
=========

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  gatesim      24 of 24 items passed, 1428 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, as given in the following table, and the target
ended with no failed step.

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

srspm is therefore signed off at release 1.1.

3 Against r11
=============

The routed DEF of the clone equals that of r11 in the working build (the
same SHA-1), and 90 of the 91 figures of report.json are equal. The one
that differs is the RTL simulation's run time (8.1 s in r11, 8.3 s here).
The main figures of both runs are given in the following table.

=================================  ==========================  ==========================
Figure                             r11                         r12
=================================  ==========================  ==========================
Setup slack, func, SS / TT / FF    +13.4 / +110.0 / +151.9 ps  +13.4 / +110.0 / +151.9 ps
Hold slack at FF                   +7.7 ps                     +7.7 ps
Clock skew / port skew (func, SS)  75.3 / 31.7 ps              75.3 / 31.7 ps
Placed cells / wire length         84,519 / 705,340 um         84,519 / 705,340 um
Static drop, VDD / VSS             1.94% / 1.26%               1.94% / 1.26%
Power at the workload              95.3 mW                     95.3 mW
Measurement cycles                 39,975                      39,975
Verdict                            FAIL (rebuilt)              PASS
=================================  ==========================  ==========================

The figures of r11, which the project's overview and documents quote, are
therefore also those of this run. Nothing showed here that r11 did not
show.

4 Continuous Integration
========================

``.ci/run`` ran at the same time in another fresh clone of v1.1, with an
empty home folder. All 8 steps passed (model, function, flow, stages,
route, early, floorplan and equivalence) in 23 minutes, with the flow on
4 threads.

5 Not Checked
=============

The RTL match compared the netlist with scan_en at 0, and 1,665 of its
39,622 compare points rest on 20,000 random cycles rather than a proof.
SRAM timing, power and drop rest on the typical-only views. Antennas were
not judged, because the kit has no antenna rules.
