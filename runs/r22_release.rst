.. ===========================================================================
.. r22_release.rst  Release 2.0: base with spares and the metal-only ECO
.. ===========================================================================

=====================================================================
r22: Release 2.0, Base with Spare Cells and the Metal-Only ECO
=====================================================================

1 Run
=====

``make release`` ran in a fresh clone of commit fca861d (tag v2.0) with an
empty build folder and the Makefile's default of 8 threads, and took
47 minutes. It built the base layout, its views, the patched copy, its
synthesis, the ECO on the base's final database and the ECO's views, then
ran both sign-off configurations with the release bars, each followed by
every own check on its layout. The lock check compared the project with
the locked limits in both runs.

The base's run ended as follows.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 201 s
  PASS  gatesim      24 of 24 items passed, 829 s
  PASS  mutants      2 of 2 items passed, 1049 s
  PASS  faults       14 of 14 items passed, 102 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The ECO's run ended as follows.

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  frozen       5 of 5 items passed, 213 s
  PASS  slack        36 of 36 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 307 s
  PASS  gatesim      24 of 24 items passed, 859 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm_eco: 31 passed; not applicable: antenna, levels, faults

The own checks ended as follows, the base's first.

::

  check_floorplan: build/flow/3_place.def, 0 rule(s) failed
  ok    slvt share 0.00% of 85182 cells (LVT 27714, RVT 57468), cap 25%
  region_density: 91806 cells in 10 regions, 0 over 65%
  corridor_use: PASS, other nets 0.0% of the corridor wire, at most 0.0%
  ok  spare cells
  scan-shift PASS  build/flow/6_final.v
  xprop PASS  build/flow/6_final.v
  pass-latency PASS  build/flow/6_final.v
  check_floorplan: build/eco/flow/6_final.def, 0 rule(s) failed
  ok    slvt share 0.00% of 85182 cells (LVT 27714, RVT 57468), cap 25%
  region_density: 91806 cells in 10 regions, 0 over 65%
  corridor_use: PASS, other nets 0.0% of the corridor wire, at most 0.0%
  ok  spare cells
  scan-shift: spare_r0_ff_0 on chain 15, position 125
  scan-shift PASS  build/eco/flow/6_final.v
  xprop PASS  build/eco/flow/6_final.v
  pass-latency PASS  build/eco/flow/6_final.v
  0 sign-off steps failed

2 Layouts
=========

The routed DEFs of the clone have the same SHA-256 as those of runs r20
(c52478fa...) and r21 (ccf4e9e2...), and every figure of both reports
equals that of r20 and r21 but the RTL simulation's run time, so the
figures of both runs are those of this release. The views built in the clone equal those in
``views/`` (the rebuilt check of the ECO's run), and every figure lies
within 2% of ``runs/signoff.csv`` (the record check of both runs).

3 Continuous Integration
========================

``.ci/run`` ran in another fresh clone of fca861d, with an empty home
folder and no other variable than the path, the terminal and the kit's
location (which the script sets to the same value when it is missing),
and passed all nine steps in 20 minutes on 4 threads. Its base and ECO
DEFs have the same SHA-256 as the working build's at 8 threads.

::

  model      pass       5 s
  function   pass     362 s
  flow       pass     376 s
  stages     pass       1 s
  route      pass       2 s
  early      pass     253 s
  floorplan  pass       3 s
  equiv      pass      29 s
  eco        pass     156 s
  9 passed, 0 failed

4 Not Checked
=============

The ECO's configuration lists no planted fault, so its faults check is
not applicable. Its own checks are the base's, each of which the base's
faults check showed failing on a copy with one fault. The model's own
tests, the cell-model check of the netlist checks and the equivalence job
have no planted fault, as in release 1.3.
