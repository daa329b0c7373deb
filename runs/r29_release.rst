.. ===========================================================================
.. r29_release.rst  Release 3.0: both grades and the ECO from a clean clone
.. ===========================================================================

=====================================================================
r29: Release 3.0, the 1.41 GHz Base and ECO and the 1.6 GHz Grade
=====================================================================

1 Run
=====

``make release`` ran in a fresh clone of commit e9a5298 (tag v3.0) with
an empty build folder and the Makefile's default of 8 threads, and took
163 minutes (9,788 s). It built the base layout and its views, the
patched copy, its synthesis, the ECO on the base's final database and its
views, and the 1.6 GHz grade's layout and views, then ran the three
sign-off configurations with the release bars, each followed by every own
check on its layout. Continuous integration (``.ci/run``) ran beside it
in a second fresh clone of the same commit, with an empty home folder and
4 threads.

The clones lay outside the project's working copy, where the sign-off
command finds no lock to compare, so lock was not applicable in these
runs. ``signoff run CONFIG --only lock`` in the working copy at commit
76a73ad, whose locked files and configurations equal e9a5298's, passed
for all three configurations (3, 2 and 3 items).

2 Result
========

The three runs ended as follows.

::

  PASS  faults       14 of 14 items passed, 262 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  PASS  rebuilt      3 of 3 items passed, 6 s
  PASS  frozen       5 of 5 items passed, 617 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm_eco: 30 passed; not applicable: lock, antenna, levels, faults
  PASS  rebuilt      3 of 3 items passed, 4 s
  PASS  frozen       3 of 3 items passed, 464 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS srspm_fast: 30 passed; not applicable: lock, antenna, levels, faults
  0 sign-off steps failed

The last line counts the three sign-off runs and the own checks of the
three layouts (floorplan, SLVT share, region density, corridor, spare
cells, scan shift, unknown outputs after reset, pass-through latency).

The routed DEFs, by sha256, are given in the following table. The base
and the ECO equal those of r20 and r21, and the grade equals that of r28,
so the figures of those runs are this release's. After the run the clone
had no change to a committed file, so the views that ``make
release-views`` copied equal those committed.

=============  ====================================================================
Layout         ``6_final.def``
=============  ====================================================================
Base           c52478fa2e0d627010c2aa28e86b90b9490c6cf89b2eac44b5028741f26d51eb
ECO            ccf4e9e2430249b6fe2ad5386c5ad1dd88cfb772adf04a4e026fb932b40da30c
1.6 GHz grade  7c214173091a18cfed2f877d00c5611a26cd9fd39a5ae7ff17a20f67c5934d26
=============  ====================================================================

The figures of the three runs were::

  srspm:      setup_slack_ns=0.012369 hold_slack_ns=0.003355 power_mw=95.837 cell_area_um2=12147
  srspm_eco:  setup_slack_ns=0.012369 hold_slack_ns=0.003565 power_mw=95.837 cell_area_um2=12147
  srspm_fast: setup_slack_ns=0.015302 hold_slack_ns=0.004879 power_mw=107.2 cell_area_um2=11977

3 Continuous Integration
========================

``.ci/run`` passed all 11 steps in 3,904 s, sharing the machine with the
release run; the 1.6 GHz grade's flow step took 1,331 s and the base's
932 s. Its step table was::

  model      pass      12 s
  function   pass     599 s
  flow       pass     932 s
  stages     pass       4 s
  route      pass       3 s
  early      pass     537 s
  floorplan  pass       5 s
  equiv      pass      76 s
  eco        pass     383 s
  fast       pass    1331 s
  fast-route pass      18 s

The same ``.ci/run`` in a third fresh clone of e9a5298, alone on the
machine and with an empty home folder, passed all 11 steps in 3,743 s::

  model      pass      16 s
  function   pass     633 s
  flow       pass     906 s
  stages     pass       4 s
  route      pass       5 s
  early      pass     603 s
  floorplan  pass       5 s
  equiv      pass      61 s
  eco        pass     342 s
  fast       pass    1150 s
  fast-route pass      17 s

That is about twice the 30 minutes aimed at for continuous integration,
because the steps run one after another; the function checks and the
grade's flow could run beside the base's flow, which has not been tried.
