.. ===========================================================================
.. r10_release.rst  Release 1.0 sign-off from a clean checkout
.. ===========================================================================

=================================================
r10: Release 1.0, Sign-off from a Clean Checkout
=================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit a6782c8 with an empty build
folder and the Makefile's default of 8 threads. It rebuilt every result
from the committed files (synthesis, floorplan, placement, tree, route with
its ECO, GDS and views), ran the whole sign-off command, both modes and
every corner, and then the project's own checks. The whole target took
37 minutes.

2 Verdict
=========

::

  PASS  rebuilt  3 of 3 items passed
  PASS  record   16 of 16 items passed
  SIGNOFF PASS srspm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare in a clone outside the project's
folder, and the working build's runs (r08, r09) passed it. The views built
in the clone equal the committed ones in ``views/``, and every figure of
``runs/signoff.csv`` was met within its 2%.

The own checks gave the results of r09: all passed except the corridor
check (0.1% other-net wire, ``signoff/pending``), so the target ended with
one failed step, as listed.

3 Against r09
=============

The routed DEF of the clone equals that of r09 in the working build (same
content after the header), and 90 of the 91 figures of report.json are
equal. The one that differs is the RTL simulation's run time (7.8 s in r09,
8.6 s here). The figures of the target table in the project's overview at
that time, which came from r09, are therefore also those of this run.
Nothing showed here that r09 did not show, apart from the rebuilt check,
which failed in r09 only because the views were committed while it ran.

4 Not Checked
=============

The lock check was not applicable here. The RTL match compared the netlist
with scan_en at 0, and 1,665 of its 39,622 compare points rest on 20,000
random cycles rather than a proof. SRAM timing, power and drop rest on the
typical-only views.

5 Continuous Integration
========================

``.ci/run`` ran in a fresh clone of commit db55735 with an empty home
folder. All 8 steps passed (model, function, flow, stages, route, early,
floorplan and equivalence) in 20 minutes, with the flow on 4 threads.

Commit db55735 differs from the release in the README, the specification,
the integration notes, the design review and the run records. It also
rewrites the text of the corridor item in ``signoff/pending`` for the r09
layout, under the same key, and adds the ECO stage to the route step of
the tools' description (srspm: Tools, section 2). No RTL, constraint or
flow script differs.
