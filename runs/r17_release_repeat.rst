.. ===========================================================================
.. r17_release_repeat.rst  Release sign-off repeated after the timing report
.. ===========================================================================

=====================================================================
r17: Release Sign-off Repeated with the Routed Timing Report
=====================================================================

1 Run
=====

Since release 1.2 the flow gained a report stage (``flow/route_timing.tcl``,
run r15), which ``make gds`` builds and the routed slack check of
continuous integration reads. ``make release`` therefore ran again, in a
fresh clone of commit 69eb4eb with an empty build folder and the
Makefile's default of 8 threads. The lock check compared the project with
the locked limits. The target rebuilt every result from the committed
files and ran the whole sign-off command with the release bars, then the
project's own checks. It took 26 minutes.

2 Verdict
=========

Among the report's lines are the following.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  slack        36 of 36 items passed, 359 s
  PASS  clocks       16 of 16 items passed, 1122 s
  PASS  mutants      2 of 2 items passed, 1184 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks ended as follows.

::

  check_floorplan: build/flow/3_place.def, 0 rule(s) failed
  corridor_use: PASS, other nets 0.0% of the corridor wire, at most 0.0%
  SCAN CHAINS PASS
  scan-shift PASS  build/flow/6_final.v
  xprop PASS  build/flow/6_final.v
  pass-latency PASS  build/flow/6_final.v
  0 sign-off steps failed

The routed DEF has the SHA-256 of r14's (3e555766...), and every figure
of report.json equals r14's but the RTL simulation's run time (9.0 s in
r14, 5.9 s here). The flow's routed report gave +11.0 ps of setup and
+6.9 ps of hold, as in r15.

3 Continuous Integration
========================

``.ci/run`` passed all 8 steps (model, function, flow, stages, route,
early, floorplan and equivalence) in a fresh clone of commit 78a3c45, with
an empty home folder, in 17 minutes. It passed all 8 again in a fresh
clone of commit e9fa06e, which holds the last change to the report stage,
in 17 minutes. In both, the routed slack check read the new report, as
follows.

::

  ==== ci-route
  router markers   0
  unrouted nets    0
  setup  clk_core             11.0 ps
  hold   clk_core              6.9 ps
  check_route: PASS

4 Not Checked
=============

Commits after 69eb4eb change the report stage's comment and the order of
its variables, the tools' README and documents. They were not run through
``make release``, but continuous integration ran the report stage at
e9fa06e. The RTL match compared the netlist with scan_en at 0,
and SRAM timing, power and drop rest on the typical-only views.
