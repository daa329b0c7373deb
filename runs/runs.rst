.. ===========================================================================
.. runs.rst  Table of flow runs
.. ===========================================================================

======================
srspm: Flow Run Table
======================

1 Runs
======

Every run that decided something is listed in the following table. Slack is
setup at SS in the functional mode, in ps, with ideal clocks before the clock
tree. Hold, overflow and router DRC are given once the stage that makes them
has run. Area is the standard-cell area reported by synthesis, placement or
sign-off. From r03 on, slack is the sign-off command's, with extracted
parasitics, and hold is the worst of both modes at every corner.

=====  ==========  =========  ======  =====  ======  ========  =====  =========  ===============================
Run    RTL commit  Stage      WNS     TNS    Hold    Overflow  DRC    Cell area  Record
=====  ==========  =========  ======  =====  ======  ========  =====  =========  ===============================
r01    8b72dcf     synthesis  -202    -27.6  n/a     n/a       n/a    11,098     `r01 <r01_first_synthesis.rst>`_
r02    67a0013     placement  +28.4   0      n/a     n/a       n/a    11,151     `r02 <r02_four_lanes.rst>`_
r03    67a0013     sign-off   +26.4   0      -14.1   0         0      11,696     `r03 <r03_first_signoff.rst>`_
r04    67a0013     sign-off   +24.4   0      +9.8    0         0      11,799     `r04 <r04_second_signoff.rst>`_
r05    67a0013     route      +14.7   0      +9.2    0         0      n/a        `r05 <r05_grid_across_corridor.rst>`_
r06    67a0013     sign-off   +19.4   0      +9.0    0         0      11,867     `r06 <r06_clean_checkout_signoff.rst>`_
r07    67a0013     route      +7.7    0      +9.2    0         0      n/a        `r07 <r07_corridor.rst>`_
r08    67a0013     sign-off   +22.2   0      +10.6   0         0      12,062     `r08 <r08_corridor_signoff.rst>`_
r09    446bb55     sign-off   +16.6   0      +10.1   0         0      12,024     `r09 <r09_clock_gating.rst>`_
r10    446bb55     sign-off   +16.6   0      +10.1   0         0      12,024     `r10 <r10_release.rst>`_
r11    446bb55     sign-off   +13.4   0      +7.7    0         0      12,024     `r11 <r11_corridor_closed.rst>`_
r12    446bb55     sign-off   +13.4   0      +7.7    0         0      12,024     `r12 <r12_release.rst>`_
r13    446bb55     sign-off   +13.6   0      +7.7    0         0      12,024     `r13 <r13_port_skew.rst>`_
r14    446bb55     sign-off   +13.6   0      +7.7    0         0      12,024     `r14 <r14_release.rst>`_
r15    446bb55     route      +11.0   0      +6.9    0         0      n/a        `r15 <r15_route_timing.rst>`_
r16    446bb55     route      -22.3   -22.3  +9.0    n/a       0      n/a        `r16 <r16_repair_order_trial.rst>`_
r17    446bb55     sign-off   +13.6   0      +7.7    0         0      12,024     `r17 <r17_release_repeat.rst>`_
r18    446bb55     sign-off   +13.6   0      +7.7    0         0      12,024     `r18 <r18_planted_faults.rst>`_
r19    446bb55     sign-off   +13.6   0      +7.7    0         0      12,024     `r19 <r19_release.rst>`_
r20    446bb55     sign-off   +12.4   0      +3.4    0         0      12,147     `r20 <r20_spare_cells.rst>`_
r21    446bb55 +   sign-off   +12.4   0      +3.6    0         0      12,147     `r21 <r21_eco_unmapped_access.rst>`_
r22    446bb55 +   sign-off   +12.4   0      +3.4    0         0      12,147     `r22 <r22_release.rst>`_
r23    446bb55 +   sign-off   -24.1   n/a    n/a     0         n/a    n/a        `r23 <r23_fast_first_layout.rst>`_
r24    446bb55 +   sign-off   +7.6    0      +4.9    0         0      n/a        `r24 <r24_fast_slvt_gates.rst>`_
r25    446bb55 +   route      -8.0    n/a    +9.2    0         n/a    n/a        `r25 <r25_fast_slvt_tree_trial.rst>`_
r26    446bb55 +   route      +5.3    0      +5.2    0         n/a    n/a        `r26 <r26_fast_drop_in.rst>`_
r27    446bb55 +   sign-off   +9.5    0      +2.7    0         0      11,872     `r27 <r27_fast_signoff.rst>`_
r28    446bb55 +   sign-off   +15.3   0      +4.9    0         0      11,977     `r28 <r28_fast_signed_off.rst>`_
r29    446bb55 +   sign-off   +12.4   0      +3.4    0         0      12,147     `r29 <r29_release.rst>`_
r30    1cc4add     route      +9.4    0      +8.0    n/a       0      n/a        `r30 <r30_gated_first_layouts.rst>`_
r31    1cc4add     route      -274.0  n/a    +7.4    n/a       0      n/a        `r31 <r31_release3_pins.rst>`_
r32    1cc4add     route      -38.6   n/a    -16.0   n/a       0      n/a        `r32 <r32_strip_blockage_gate_keep.rst>`_
r33    1cc4add     route      -157.7  n/a    -7.5    n/a       0      n/a        `r33 <r33_gates_resized_trial.rst>`_
r34    b50e828     CI         n/a     n/a    n/a     n/a       n/a    n/a        `r34 <r34_ci_side_by_side.rst>`_
r35    1cc4add     route      +8.3    0      +8.3    n/a       0      n/a        `r35 <r35_eco_held_nets.rst>`_
r36    1cc4add     route      +5.6    0      +8.0    n/a       0      n/a        `r36 <r36_clock_detour_repair.rst>`_
r37    1cc4add     route      +6.3    0      +8.2    n/a       0      n/a        `r37 <r37_eco_port_registers.rst>`_
r38    1cc4add     sign-off   +8.0    0      +6.5    n/a       0      12,276     `r38 <r38_both_modes_signoff.rst>`_
r39    8526ac9     model      n/a     n/a    n/a     n/a       n/a    n/a        `r39 <r39_detector_range_ends.rst>`_
=====  ==========  =========  ======  =====  ======  ========  =====  =========  ===============================

r23 to r28 are layouts of the 1.6 GHz grade at 625 ps, on release 2.0's
function, and r29, the release 3.0 run, judged the base, the ECO and the
grade, and its row gives the worst of the three, the base's; the others are at 709.2 ps. Fields given as n/a were not
recorded for those runs. r30 to r33 are layouts of release 4.0, whose RTL
gates the SRAM clocks (1cc4add), timed by the flow's own routed report,
and their rows give the base's figures: r30's is the second round on
pins placed from the netlist, and r31 to r33 are on release 3.0's pins,
as are r35 to r37 (r35 on r33's detailed route); the grade's r37
figures are +1.0 ps setup and +7.9 ps hold. r38 is the whole sign-off run
of release 4.0's base, and the grade's run gave +11.5 ps setup and
+5.6 ps hold. r39 is a run of the bit-exact model alone, on detector
channels at factor 8.0, and no layout was made.
The grade's are in each record. The TNS of r01 is in ns. Its slack is the synthesis estimate before any
repair, with wires by fan-out alone, and is not comparable with a placed
figure. The slack and hold of r05 and r07 are the flow's, extracted, because
only the power and IR checks of the sign-off command ran on the r05 layout,
and the r07 layout was judged by the sign-off command only in r08, after a
clock tree fix. r15 timed the r13 layout again with the flow's own report,
one corner a session, and r16 was a trial layout timed the same way.
r20 is the base layout with spare cells, and r21 the metal-only ECO on it,
whose RTL is the r20 RTL with the patch in ``eco/`` (446bb55 +). r22, the
release run, judged both, and its row gives the worse of the two. Their
hold is that of the functional mode at FF, and the sign-off command ran on
neither. The RTL changed once after the freeze, in r09, for the clock gates
that the clock gating report called for.

2 RTL Freeze
============

The RTL was frozen at commit 67a0013. r03 and r04 ran the whole sign-off
command on it, and none of their failures called for an RTL change: gate
simulation, equivalence, the RTL match and the crossings passed in r04. The
outline fixed at freeze is given in the specification (srspm: SRS
Positioning Measurement Unit, section 9.1). From
here on, an RTL change needs a reason from a report, a review or a failing
test, and coverage runs on every landing.

The one change since, commit 446bb55, gates the clocks of the sequence
generator and the correlator. Its reason is the clock gating report of
r08, and the bench, the mutants, equivalence and a whole sign-off run
covered it (run r09).

Release 2.0's change, CFG_STATUS[1], does not touch ``rtl/``, which still
builds the base layout. It is a patch in ``eco/`` that make applies to a
copy, made on the base's spare cells as a metal-only ECO, and the bench,
the mutants, coverage, equivalence against the copy's synthesis and a
whole sign-off run of the ECO covered it (run r21).
