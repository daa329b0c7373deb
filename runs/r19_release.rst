.. ===========================================================================
.. r19_release.rst  Release 1.3: sign-off with thirteen planted faults
.. ===========================================================================

=========================================================
r19: Release 1.3, Sign-off with Thirteen Planted Faults
=========================================================

1 Change
========

Against run r18 (commit 0d1dc2f), the views read-back has a target of its
own, ``make views-check``, which runs the check on the views and the layout
as they stand, and a thirteenth fault, view_pin_moved: the copy's abstract
has pt_in_data[0]'s pin shape 0.1 um north of the layout's. On the r13
views the target passed in 2 s with a report equal to that of ``make
views``; on the faulty abstract it failed with::

  FAIL: pt_in_data[0] is at 0.0 58276.0 200.0 58308.0 nm in the abstract, 0.0 58176.0 200.0 58208.0 in the DEF

``signoff run --only faults`` then passed 13 of 13 in 103 s on 4 threads.
The faults now cover the own checks of ``make signoff``, the views
read-back, the stage, supply and routed slack checks of continuous
integration, design review finding DR-09 and the pass-through latency.

2 Run
=====

``make release`` ran in a fresh clone of commit eae70ba with an empty build
folder and the Makefile's default of 8 threads, and took 25 minutes. The lock check compared the project with the locked
limits.

Among the report's lines are the following.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  gatesim      24 of 24 items passed, 861 s
  PASS  mutants      2 of 2 items passed, 1103 s
  PASS  faults       13 of 13 items passed, 99 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 31 passed; not applicable: frozen, antenna, levels

The own checks ended as follows.

::

  check_floorplan: build/flow/3_place.def, 0 rule(s) failed
  ok    slvt share 0.00% of 84519 cells (LVT 26184, RVT 58335), cap 25%
  region_density: 91143 cells in 10 regions, 0 over 65%
  corridor_use: PASS, other nets 0.0% of the corridor wire, at most 0.0%
  scan-shift PASS  build/flow/6_final.v
  xprop PASS  build/flow/6_final.v
  pass-latency PASS  build/flow/6_final.v
  0 sign-off steps failed

The views that ``make views`` built in the clone passed their read-back,
and equal those in ``views/`` (the rebuilt check). The routed DEF has the
SHA-256 of r14's, r17's and r18's (3e555766...), and every figure of
report.json equals r17's but the RTL simulation's run time (5.9 s in r17,
4.5 s here). The layout and the figures of the README are therefore those
of r13. Frozen, antenna and levels stay not applicable: the configuration
freezes nothing, the kit has no antenna rules, and no macro is a hardened
block. Commit eae70ba is tag v1.3.

3 Continuous Integration
========================

``.ci/run`` passed all 8 steps (model, function, flow, stages, route,
early, floorplan and equivalence) in another fresh clone of eae70ba, with
an empty home folder, in 16 minutes. It had passed all 8 at 0d1dc2f, the
commit of r18, and at 4b222a1 before it.

4 Not Checked
=============

No fault is planted for the model's own tests, the cell model check of the
netlist checks, or the equivalence job, whose one faulty run is given in
r18. A fault is caught once per run, on the copy's own built files; the
entries do not show that a check catches every fault of its kind. The RTL
match compared the netlist with scan_en at 0, and SRAM timing, power and
drop rest on the typical-only views.
