.. ===========================================================================
.. r38_both_modes_signoff.rst  Both modes routed, whole sign-off of 4.0
.. ===========================================================================

=====================================================================
r38: Both Modes after Routing, and Whole Sign-off of Release 4.0
=====================================================================

1 Cause
=======

The routed timing of the flow (``flow/route_timing.tcl``) and the routing
ECO (``flow/eco.tcl``) read only the functional constraints. The shift
constraints were read only at the clock tree stage, on placement
parasitics, so no step after routing timed scan shift, and no record from
r30 to r37 gave a routed shift figure. Release 4.0 had changed the clock
tree that the chains run on (a macro clock gate at every SRAM, clock
buffers moved across the SRAM band, 15 clock buffers upsized by the ECO
above the s_axis registers).

The routed slack check of continuous integration (``scripts/check_route.py``)
took any ``NAME:slack`` row of ``signoff/pending`` as covering every
group and check. The rows ``srspm:slack``, ``srspm_fast:slack`` and
``srspm_fast:clocks`` named no failing item, only that no whole sign-off
run had judged the r37 layouts, and so switched that check off for both
grades.

2 Fix
=====

- ``flow/eco_shift.tcl`` runs after the functional ECO, in a session of
  its own with the shift constraints, on the routed and extracted
  database. It buffers the flops' scan inputs under the hold margin at FF
  (8 ps, 14 ps at the SRAMs), routes the changed nets with every other net
  held, extracts again, and writes the database only if a round changed
  it. The hold endpoints, buffer chains and routing of a round are shared
  with the functional ECO in ``flow/eco_route.tcl``.
- ``make route`` times the shift mode at SS and FF, one corner a session,
  into ``reports/5_route_timing_shift.txt``.
- ``scripts/check_route.py`` needs both summaries and judges setup at SS
  and hold at FF of each mode against the items ``setup/MODE/SS`` and
  ``hold/MODE/FF`` of ``signoff/pending``.
- The three rows were removed from ``signoff/pending``.

3 Checks on Bad Inputs
======================

A functional summary with clk_core at -150.0 ps setup and -40.0 ps hold,
an empty marker report and a DEF without nets, given to the check with
the pending file as it was (the three rows in) and as it is now:

=============================  ====================  ====================
Check, pending file            ``--name srspm``      ``--name srspm_fast``
=============================  ====================  ====================
Before, with the three rows    check_route: PASS     check_route: PASS
After, rows removed            check_route: FAIL     check_route: FAIL
=============================  ====================  ====================

The new check printed ``FAIL  func setup slack -150.0 ps in clk_core`` and
``FAIL  func hold slack -40.0 ps in clk_core`` for both names. A shift
summary with clk_core hold at -7.5 ps and a clean functional summary gave
``FAIL  shift hold slack -7.5 ps in clk_core``, and clean summaries of both
modes gave ``check_route: PASS``. The sign-off command's fault check ran
the routed slack check on copies with a negative hold in each summary,
and each failed as it must:

.. code-block:: text

   routed_hold_negative | the command exited with 2 and printed 'FAIL  func hold slack'
   routed_shift_hold_negative | the command exited with 2 and printed 'FAIL  shift hold slack'

(base; the grade's two faults, under its own name, printed the same.)

The shift repair had nothing to mend on either layout, so it was also run
on a copy of the grade's routed database with the margin raised to 12 ps.
It buffered 250 scan inputs in round 1 and 2 in round 2, with no router
marker left. Shift hold at FF went from +8.7 to +12.0 ps, and functional
setup at SS from +1.0 to +0.6 ps, since the session does not time the
functional mode. That copy was not kept.

4 Result
========

Both grades were laid out from synthesis in an empty build folder at
eight threads with the flow of commit a43b6a2. In both the ECO found no
scan input under the margin and left the database unchanged. Each
layout's abstract and both Liberty models equal the committed views, so
the layouts are those of r37. Flow figures, routed and extracted, one
corner a session (ps):

=========================  ==========  ==========
Figure                     Base        Grade
=========================  ==========  ==========
Functional setup at SS     +6.3        +1.0
Functional hold at FF      +8.2        +7.9
Shift setup at SS          +5,283.4    +5,243.0
Shift hold at FF           +8.2        +8.7
=========================  ==========  ==========

The whole sign-off run of each layout (``signoff run`` with ``--record``)
ended as follows:

.. code-block:: text

   SIGNOFF OPEN srspm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
   SIGNOFF OPEN srspm_fast (not signed off): 30 passed; open: mutants; not applicable: antenna, levels, record

=============================  ======================  ======================
Figure (sign-off command)      Base                    Grade
=============================  ======================  ======================
Setup at SS, functional        +8.0 ps                 +11.5 ps
Hold at FF, both modes         +6.5 ps                 +5.6 ps
Shift setup at SS              +5,314.9 ps             +5,286.7 ps
Port register skew at SS       18.9 ps (bar 35.5)      19.5 ps (bar 31.25)
Power at the workload, TT      56.02 mW (goal 72)      60.51 mW (goal 80)
Static drop                    1.60%                   1.90%
Placed cells                   86,850                  85,525
Mutants caught                 25 of 30 (83.3%)        25 of 30 (83.3%)
=============================  ======================  ======================

Every own check of ``make signoff`` passed on both layouts. ``make
port-offset`` put the base's port registers within 19.4, 18.7 and
18.7 ps of the flop mean at SS, TT and FF, and the grade's within 20.6,
15.6 and 12.6 ps, now measured on the eight-thread layout.

The base's run wrote its figures to ``runs/signoff.csv``, which had held
release 3.0's (95.8 mW among them). The grade's first whole run, without
``--record``, failed only its record check (60.51 mW against release
3.0's 107.2 mW, 52,242 timed endpoints against 54,125) and its frozen
check, which found no base DEF because the base was being laid out at
the time; ``--only frozen`` passed once it was. The second run, with
``--record``, is the one given above.

Continuous integration (``.ci/run``) in a fresh clone of commit 4301210
with an empty home folder passed 12 of 12 steps in 1,141 s, both routed
slack steps reading both modes. Its routed DEFs of both grades have the
same SHA-256 as those of the layouts above.

5 Open
======

The mutant draw catches 25 of 30 against 26 in both grades. Survivor 17
holds the read register gate of ``u_ant_mem2`` open, which no output can
show behind the SRAM clock gate, and the bench is locked. It stays in
``signoff/pending``. No ``make release`` run was made.
