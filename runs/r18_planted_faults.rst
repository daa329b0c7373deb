.. ===========================================================================
.. r18_planted_faults.rst  Planted faults in the sign-off run
.. ===========================================================================

=============================================
r18: Planted Faults in the Sign-off Run
=============================================

1 Change
========

Up to release 1.2 the sign-off command's faults check was not applicable,
since the configuration listed no fault. The project's own checks had each
been seen to fail on a bad input when they were written, but only the three
netlist checks kept a target that repeats it (``make netcheck-faults``).
Commit 0d1dc2f lists twelve ``[[fault]]`` entries in
``signoff/srspm.toml``. For each, the command copies the project, plants
the fault, and requires that a check which passes on a clean copy fails on
the faulty one.

==========================  ==============================================  ======================
Fault                       Planted in the copy                             Caught by
==========================  ==============================================  ======================
rtl_set_b_no_wait           pass 1 of the transform does not wait for       bench (set B assertion,
                            set B (design review finding DR-09)             test=workload)
rtl_pass_valid_early        the pass-through's valid skips its register     bench (latency check,
                                                                            test=core_reset)
floorplan_pin_side          s_axis_tvalid moved to the south edge           check_floorplan.py
slvt_over_cap               a third of the cells made SLVT                  slvt_share.py
region_crowded              every eighth logic cell moved into the west     region_density.py
                            strip
corridor_other_net          200 um of M6 across the corridor on a net       corridor_use.py
                            into the report stage
supply_pins_off             VDD loses its connection to the cells' pins     check_stage_reports.py
constraint_matches_nothing  the timer's warning for a missing port in the   check_stage_reports.py
                            ECO stage's log
routed_hold_negative        clk_core hold -1.0 ps in the routed summary     check_route.py
scan_chain_skips_flop       one SI taken from two flops back                scan-shift
xprop_flop_loop             the flop behind m_axis_tvalid fed from its      xprop
                            own output
pass_latency_three_cycles   one more flop before pt_out_valid               pass-latency
==========================  ==============================================  ======================

The two RTL faults are patches in ``tests/faults/``. The others are written
over the built file of the copy by ``scripts/layout_faults.py`` (new) and
``scripts/netlist_faults.py``. Each layout and report check was first run
outside the sign-off command on a faulty file and failed with the line
that the entry names; ``signoff run --only faults`` then passed 12 of 12 in 106 s on 4 threads.

The equivalence job (``make equiv``) has no entry. On the routed netlist
with the xprop fault it gave ``Verdict: NOT-EQUIVALENT (exit 1)``, and make
failed, but the proof took 332 s against 24 s for the clean netlist, and a
second synthesis ran before it, so by these times an entry would add
about seven minutes to every sign-off run. That run was made once outside
the sign-off command, which does not repeat it.

2 Run
=====

``make release`` ran in a fresh clone of commit 0d1dc2f with an empty build
folder and the Makefile's default of 8 threads, and took 26 minutes. A
first run of the same target, in a clone placed where the locked limits
cannot be found, gave the same verdict and layout with the lock check not
applicable, and was run again so that the lock check compared them.

Among the report's lines are the following.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 2 s
  PASS  gatesim      24 of 24 items passed, 954 s
  PASS  mutants      2 of 2 items passed, 1116 s
  PASS  faults       12 of 12 items passed, 100 s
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

The routed DEF has the SHA-256 of r14's and r17's (3e555766...), and every
figure of report.json equals r17's but the RTL simulation's run time (5.9 s
in r17, 4.3 s here). The layout and the figures of the README are
therefore those of r13, as before. Frozen, antenna and levels stay not
applicable: the configuration freezes nothing, the kit has no antenna
rules, and no macro is a hardened block.

3 Not Checked
=============

A fault is caught once per run, on the copy's own built files; the entries
do not show that a check catches every fault of its kind. The equivalence
job's fault was run once outside the sign-off command, as given in
section 1. The RTL match
compared the netlist with scan_en at 0, and SRAM timing, power and drop
rest on the typical-only views.

The views read-back had no fault in this run. It got one in the next,
which is release 1.3 (run r19).
