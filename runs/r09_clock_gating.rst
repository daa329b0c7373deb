.. ===========================================================================
.. r09_clock_gating.rst  Gated sequence generator and correlator, ECO stage
.. ===========================================================================

=====================================================================
r09: Clock Gates for the Sequence Generator and Correlator, and ECO
=====================================================================

1 Reason
========

``make clock-gating`` on the r08 netlist found 71.3% of the 12,662 flops
behind a clock gate. The sequence generator (367 flops) and the correlator
(723 flops) had none, although they work only while a symbol streams in. The
specification's list of gated units had left them out. The workload's power
by group (``make power-groups``, TT, activity of the routed netlist's own
workload run) put 6.3 mW in the clock tree and 5.1 mW in the units outside
the lanes, transform and pass-through.

Both units now have a ``clock_gate`` of their own (commit 446bb55). The
enable is the element or reference valid, or any pipeline stage valid, and
for the correlator also its write strobe and the antenna-written pulse,
until every register holds a value that the next edge would not change.
The gate is forced open by the core reset and by scan_en, like the others.

2 Function
==========

The top-level testbench passed all 12 runs with the RTL change (Verilator,
``make bench``), with measurement_cycles unchanged at 39,975. The unit
testbench of the two units failed at first with 2,648 word mismatches,
because its stimulus changed on the rising edge and the gated clocks, one
delta later, sampled the new values. Driven on the falling edge, as the
other gated units' testbenches are, it passed bit-exact (51,408 words, 252
antenna-written pulses). Coverage stayed at 97.2% of lines and 95.6% of
branches. The equivalence run (``make equiv``) proved the routed netlist
of this run equal to the changed RTL, with scan_en at 0 and the 13 SRAMs
compared at their pins.

The mutant draw moved with the new expressions. In the sign-off run of
this section 26 of 30 mutants were killed (86.7%, bar 26) and 15 of 20 in
control (75%, bar 14). The fourth survivor among all modules, the bank B0
chip enable stuck at 1, was set aside in r08 as a change of RAM pins while
idle and stayed undecided here. It only adds reads that nothing uses, and
no port shows it, so no testbench run can catch it.

3 First Layout: Scan Enable Slew
================================

::

  FAIL  electrical  slew/func/SS: 20 pins over; worst u_pacc.pw_wdata_q[6]$_DFF_P_/SE 0.5269 ns (at most 0.32)

The 20 pins were scan enable pins in the power profile and the stream gap.
Net ``net425`` ran from an INVx1 of the scan enable tree at x 50.6 um,
y 42.7 um in the south band to flops of the power profile at y 74 to 86 um
and a BUFx8 at x 121 um, 147 um of wire with 53 um on M6. The flow's
repair had not seen it, because the functional constraints hold scan_en at
0 and the timer then gives its tree no slew. The run was stopped there.
The 13 checks that had ended by then, slack among them, had passed.

The route stage now ends with an ECO (``flow/eco.tcl``, commit cc61739) on
the extracted database: the scan enable case is lifted, slew and load are
repaired with the margins of placement, new and resized cells are
legalized with every other cell locked, and only the touched nets are
routed again. On this layout it resized 9 cells, added 6 buffers, routed 20
nets again and left 0 router markers. A variant that shut the corridor's
free tracks for the ECO's detailed route ended with 140 markers, because
other nets' routed wire already lay on some of those tracks, and was not
taken.

==========================================  ===============  ===============
Figure                                      Before the ECO   After the ECO
==========================================  ===============  ===============
Pins over the slew limit (flow, SS)         20               0
Setup at SS / hold at FF (flow, extracted)  +13.0 / +3.7 ps  +13.0 / +3.4 ps
Router markers                              0                0
Sign-off electrical                         FAIL (20 pins)   PASS, worst 293.4 ps
==========================================  ===============  ===============

4 Verdict
=========

The whole sign-off command ran on the layout after the ECO, with
``--record``:

::

  SIGNOFF FAIL srspm (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
  ERROR rebuilt  0 of 1 items passed  error run: rebuilt.committed: there is no file views/srspm.lef

The views were built and copied into ``views/`` after that run had
started. A run of the rebuilt check alone on the same build then passed
(3 of 3 items). Every other check passed in the whole run. The release
run from a clean checkout repeats the whole command.

=====================================  =======  ==========================================
Own check                              Result   Figure
=====================================  =======  ==========================================
check_floorplan.py --stage place       PASS     0 rules failed
slvt_share.py                          PASS     0.00% of 84,512 cells (cap 25%)
region_density.py                      PASS     largest 55.2% (west strip), bar 65%
corridor_use.py --max-other 0          FAIL     0.1% (91.8 um in 469 nets)
scan-shift on 6_final.v                PASS     16 chains, no mismatch
xprop on 6_final.v                     PASS
pass-latency on 6_final.v              PASS
port-skew on 6_final.v and SPEF        PASS     +26.9 ps SS, +21.3 ps FF (limit 30 ps)
=====================================  =======  ==========================================

5 Figures
=========

The run's figures are given in the following table, from its
report.json, with those of r08 for comparison.

=================================  ==========================  ==========================
Figure                             r08                         r09
=================================  ==========================  ==========================
Setup slack, func, SS / TT / FF    +22.2 / +118.9 / +162.1 ps  +16.6 / +111.1 / +153.8 ps
Hold slack, SS / TT / FF           +31.2 / +17.6 / +10.6 ps    +30.9 / +17.1 / +10.1 ps
Clock skew / port skew             36.8 / 21.1 ps              63.6 / 28.0 ps
Clock pin slew, worst (TT)         41.8 ps                     29.2 ps
Data slew, worst (SS)              314.4 ps                    293.4 ps
Placed cells / cell area           85,265 / 12,062.0 um²       84,512 / 12,023.8 um²
Utilization                        63.10%                      62.99%
Wire length / vias                 694,639 um / 843,480        705,809 um / 846,585
Static drop, VDD / VSS             1.01% / 1.05%               1.82% / 1.16%
Power at the workload              97.9 mW                     95.2 mW
  of it SRAM / clock               69.1 / 6.2 mW               69.2 / 5.1 mW
Measurement cycles, RTL / netlist  39,975 / 39,975             39,975 / 39,975
Mutants, all / control             90% / 75%                   86.7% / 75%
=================================  ==========================  ==========================

With the two new gated branches the clock skew rose from 36.8 to 63.6 ps
and setup at SS fell by 5.6 ps. The worst setup paths
are the pass-through's valid input (+16.6 ps, 38.7 ps of skew) and the
sequence generator's reference into the correlator's products (+19.0 ps,
21.6 ps of skew between the two new gated branches). The worst drop moved
to the clock tap buffer of bank A0 at x 75.3 um, y 58.1 um, at the foot of
the macro band, and is 61% of the limit. The five worst setup paths in the
functional mode at SS are given in the following table, from the run's
timing/func/SS/setup.rpt as read by scripts/worst_paths.py.

==  ==================================  ===============================  ======  =====  ======  ====================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ====================================
1   pt_in_valid                         u_pt_west valid_q                +16.6   -38.7  9       hold buffer BUFx4, 39.7 ps
2   u_seq ref_cos[6]                    u_corr n_middle[2][19]           +19.0   -21.6  18      FAx1 carry, 63.3 ps
3   u_seq ref_cos[6]                    u_corr n_middle[2][20]           +19.2   -21.8  18      FAx1 carry, 63.3 ps
4   u_cordic product[0]                 u_cordic y[27]                   +19.8   -10.6  17      AO331x1, 57.2 ps
5   u_zctrl lane 0 cos1[8]              lane 0 ic_high[15]               +19.8   -15.3  15      AO222x2, 85.0 ps
==  ==================================  ===============================  ======  =====  ======  ====================================

The worst hold paths at FF, the same in both modes, are scan connections:
u_pt_west data_q[194] to u_ifft result[3][16] (SI), +10.1 ps, and two
within the east pass-through stage, +10.1 and +10.3 ps.

6 Power and Clock Gating
========================

The power by group at TT in the sustained workload is given in the
following table, from ``make power-groups`` on each routed netlist. The
netlist ran four-state from X and printed BENCH PASS and
measurement_cycles 39,975, with reports at the RTL run's cycles. The SRAM
figures rest on typical-only views, and the specification's assumed SRAM
power at full activity (18 mW over the 13 macros), which the sign-off
command adds, is not in this table.

=============  ==========  ==========
Group (mW)     r08         r09
=============  ==========  ==========
SRAMs          51.04       51.09
Clock tree     6.33        5.24
Lanes          14.34       14.24
Transform      3.32        3.27
Pass-through   0.02        0.01
Rest           5.11        3.54
Total          80.16       77.38
=============  ==========  ==========

The workload does not drive the pass-through, and 12.9% of the net time in
the window was unknown in the four-state run, which counts no toggles.
Flops behind a clock gate rose from 9,024 to 10,114 of 12,662 (71.3% to
79.9%). Both new gates passed 8.2% of the clock edges in the workload. The
share of each unit in r09, from ``make clock-gating``, is given in the
following table.

=====================================================  =======  ======  =====
Units                                                  Flops    Gated   Share
=====================================================  =======  ======  =====
u_ifft, u_pacc, u_det, u_cordic, u_seq, u_corr         5,422    5,422   100%
u_pt_west, u_pt_east (valid flop never gated)          1,026    1,024   99.8%
SRAM wrappers (13, one access flop each ungated)       909      896     98.6%
u_zctrl (4 lanes gated, sequencing flops free)         3,587    2,772   77.3%
u_ctrl, u_ingest, u_report                             938      0       0%
u_cfg_xfer, u_res_xfer                                 493      0       0%
u_ring_node, u_ring_regs                               281      0       0%
u_rst_core, u_rst_ring                                 6        0       0%
=====================================================  =======  ======  =====

7 Pass-through Bus
==================

The stage 1 to stage 2 paths of the bus in the functional mode gave the
figures in the following table, from ``make bus-report`` on the r09
layout and its SPEF, one corner a session. The slew limit is 320 ps.

======  ============  ===========  ==========  ===========
Corner  Worst setup   Worst hold   Worst slew  Worst load
======  ============  ===========  ==========  ===========
SS      +152.8 ps     +138.5 ps    184.2 ps    32.1 fF
TT      +329.5 ps     +88.7 ps     120.2 ps    32.2 fF
FF      +431.1 ps     +58.5 ps     88.1 ps     32.3 fF
======  ============  ===========  ==========  ===========

Other nets hold 0.1% of the corridor's M6 wire (91.8 um in 469 nets). The
largest share, 25.2 um, is one net that the ECO routed again with the
corridor open.

8 Not Checked
=============

The gate simulation and the sign-off power read the SRAMs through their
typical-only views. The whole sign-off command has not passed on this
build in one run. The release run from a clean checkout is the one that
does.
