.. ===========================================================================
.. r34_ci_side_by_side.rst  Continuous integration with steps side by side
.. ===========================================================================

=====================================================================
r34: Continuous Integration with Steps Side by Side
=====================================================================

1 Run
=====

``.ci/run`` ran in a fresh clone of b50e828 outside the working copy,
with an empty home folder, from 05:30 UTC. The steps that had ended at
06:27, 57 minutes in, are given in the following table (start and time in
seconds, from ``build/ci/status``).

==============  ======  =====  =====
Step            Result  Start  Time
==============  ======  =====  =====
model           pass    0      14
function        FAIL    0      468
flow-floorplan  pass    0      27
flow-place      pass    27     45
floorplan       pass    72     9
early           pass    72     775
fast            pass    27     1,000
fast-route      pass    1,027  17
==============  ======  =====  =====

The base's flow had not ended, and its detailed routing and routing ECO
stage took most of the hour while the grade's flow and the early run
shared the machine, against 906 s for the whole base flow alone at
release 3.0 (run r29). The steps that read it (stages, route, equiv) had
not started. The run's total time is therefore not known, and the
30-minute aim is not shown to be met.

2 Function Failure
==================

The mutant check caught 25 of its 30 mutants, 83.3% against the bar of
85%. The new survivor (17) holds the read register gate of u_ant_mem2
open, which no output shows behind the SRAM clock gate (design review
DR-35). It is listed in ``signoff/pending``.

::

  FAIL  mutants      1 of 2 items passed, 466 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
          note: survivor 17 (all): rtl/clock_gate.sv:16: 'enable | force_on' stuck at 1, in the logic of u_ant_mem2.u_cg.gclk

The grade's route checks passed although its flow misses setup on the
east outputs, because they judge the router's faults and hold alone.
