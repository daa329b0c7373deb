.. ===========================================================================
.. r11_corridor_closed.rst  Corridor closed with the bus held fixed
.. ===========================================================================

=====================================================================
r11: Pass-through Corridor Closed with the Bus Held Fixed
=====================================================================

1 Reason
========

In r09 the corridor check failed with 91.8 um of other nets' M6 wire in
469 nets, 0.1% of the corridor's wire. The route stage's own reports of
that run show where it came from.

- The detailed route with the corridor's free tracks shut ended with 87
  markers. 49 of them lay between two pass-through nets, because the bus
  was an ordinary net in that route. The router ripped bus nets up near
  the obstructions and then found no free track to put them back on.
  The mending route without the obstructions cleared the markers in one
  pass.
- Stretches of free track under 0.3 um were left open by the obstruction
  script. In the route stage's DEF, 484 of the 741 other-net M6 pieces in
  the corridor were shorter than 0.05 um, the landing of a V5 or V6 via in
  such a gap.
- The ECO's global route did not shut the corridor, so the one net that it
  routed again across the macro band (``net11921``) took 25.2 um of
  corridor M6.

2 Trials
========

Three variants ran from the repaired global route of r09 (5_1_grt.odb),
each through the whole detailed route stage on 7 or 8 threads, in about
5 minutes. The last column is the other nets' corridor wire after the
mending route.

==  =============================================  ===========  ===========  =======================
#   Detailed route with the corridor shut          Markers      Router DRC   Other nets on the
                                                   left in it   at the end   corridor at the end
==  =============================================  ===========  ===========  =======================
A   bus held as special nets, every free stretch   477          0            18 nets, 2.0 um
    shut, 0.12 um clearance to bus shapes
B   as A, no clearance                             27,307       0            18 nets, 4.7 um
C   as A, then the other nets on the corridor      231 to 477   0            none after 3 rounds
    routed again in rounds                         a round
==  =============================================  ===========  ===========  =======================

The markers left by the shut route of A and C are spacing, corner and
end-of-line markers at the held bus, on M6 beside the obstructions and on
M4 where the bus runs in the strips, which the router could not mend
without moving the bus. The mending route, with the obstructions gone and
the bus free again, cleared them in under 5 s each. Without clearance (B)
the shut route left 27,307 markers, most of them where the router reported
that an obstruction takes the tracks beside the pins at both die edges,
and the mend left more wire on the corridor than A. Variant C was taken
into the flow.

3 Flow Change
=============

``flow/corridor.tcl`` holds the corridor's M6 obstruction for global
routing and the detailed routing procedure. The procedure writes a DEF,
shuts every free stretch of every corridor track, marks the pass-through
special, routes, removes the obstructions, frees the bus and routes again
to mend. It then lists the other nets on the corridor with
``scripts/corridor_use.py`` and, if there are any, destroys their wires and
repeats, up to four rounds. The route stage and the ECO stage both use it,
and the ECO's incremental global route now has the corridor shut as well.

The route stage gave, per round, 18, 2 and 0 other nets on the corridor.
The ECO routed 41 nets again, and its first round left none.

The M6 wire of the final layouts of r09 and of this run is drawn in the
following pictures (``make corridor-image``): the pass-through in blue,
other nets in red, the SRAMs in grey and the corridor's edges in yellow,
north up. The red specks inside the corridor in r09 are gone.

.. image:: ../doc/images/corridor_m6_r09.png
   :width: 600
   :alt: M6 wire of the r09 layout

.. image:: ../doc/images/corridor_m6_r11.png
   :width: 600
   :alt: M6 wire of the r11 layout

4 Verdict
=========

``make signoff`` ran in the working build with ``--record``, from commit
81a20fa (commit f0432a1, which changed only comments and banners of the
flow and report scripts, landed while it ran), rebuilding from
synthesis, since constraint comments had changed (the netlist and the
placed DEF were identical to r09's). It took 36 minutes on 8 threads.
Among the report's lines are the following.

::

  PASS  bench        16 of 16 items passed, 102 s
  PASS  slack        36 of 36 items passed, 347 s
  PASS  gatesim      24 of 24 items passed, 1456 s
  PASS  drc          3 of 3 items passed, 1510 s
  PASS  clocks       16 of 16 items passed, 1724 s
  FAIL  rebuilt      1 of 3 items passed, 2 s
          fail views/srspm_ff.lib: 1 entries differ from build/views/srspm_ff.lib: (its groups)
          fail views/srspm_ss.lib: 1 entries differ from build/views/srspm_ss.lib: (its groups)
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL srspm (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed timing models were those of r09, and the new routing moved
their table indexes by fractions of a picosecond. ``make release-views``
copied the new models into ``views/``, and the rebuilt check alone then
passed (3 of 3 items). Every other check passed in the whole run. The own
checks gave the following results.

=====================================  =======  ==========================================
Own check                              Result   Figure
=====================================  =======  ==========================================
check_floorplan.py --stage place       PASS     0 rules failed
slvt_share.py                          PASS     0.00% of 84,519 cells (cap 25%)
region_density.py                      PASS     largest 55.2% (west strip, channel 1)
corridor_use.py --max-other 0          PASS     0.0%, no other net on the corridor
scan-shift on 6_final.v                PASS     16 chains, no mismatch
xprop on 6_final.v                     PASS
pass-latency on 6_final.v              PASS
=====================================  =======  ==========================================

``make views`` read the new abstract and both timing models back against
the layout and passed. The largest difference between a model arc and
the flat timing was 0.52 ps, and the models' clock insertion equalled the
flat one: clk_core 261.5 to 374.7 ps at SS and 165.1 to 243.2 ps at FF,
clk_ring 86.5 to 95.0 ps and 53.2 to 58.5 ps. ``make doc-image`` drew the
README's picture of this layout, and it came out the same as r09's, since
the supply mesh covers the routing at that scale.

The equivalence run of the project (``make equiv``) proved the routed
netlist of this run equal to the RTL, with scan_en at 0 and the 13 SRAMs
compared at their pins (EQUIVALENT, 26 s).

The own port skew check of r09 is no longer run, because it repeated the
sign-off command's clock check, which holds every port register within
5% of the period (35.5 ps) of its clock's mean arrival at every corner.
The own check held the plan's tighter budget of 30 ps, and the note that
removed it said wrongly that the sign-off bar was 30 ps. This run misses
that budget by 1.7 ps at SS (31.7 ps), as section 5 explains.

5 Figures
=========

The run's figures are given in the following table, from its
report.json, with those of r09 for comparison.

=================================  ==========================  ==========================
Figure                             r09                         r11
=================================  ==========================  ==========================
Setup slack, func, SS / TT / FF    +16.6 / +111.1 / +153.8 ps  +13.4 / +110.0 / +151.9 ps
Hold slack, SS / TT / FF           +30.9 / +17.1 / +10.1 ps    +30.9 / +17.2 / +7.7 ps
Clock skew                         63.6 ps                     75.3 ps
Port skew, func, SS / TT / FF      28.0 / 24.8 / 22.4 ps       31.7 / 28.1 / 25.4 ps
Clock pin slew, worst (TT)         29.2 ps                     29.2 ps
Data slew, worst (SS)              293.4 ps                    289.8 ps
Placed cells / cell area           84,512 / 12,023.8 um²       84,519 / 12,024.2 um²
Utilization                        62.99%                      62.99%
Wire length / vias                 705,809 um / 846,585        705,340 um / 842,881
M5 / M7 wire                       91,949 / 36,703 um          103,824 / 23,098 um
Static drop, VDD / VSS             1.82% / 1.16%               1.94% / 1.26%
Power at the workload              95.2 mW                     95.3 mW
  of it SRAM / clock               69.2 / 5.1 mW               69.2 / 5.2 mW
Measurement cycles, RTL / netlist  39,975 / 39,975             39,975 / 39,975
Mutants, all / control             86.7% / 75%                 86.7% / 75%
Bench runs / gate simulation       12 of 12 / 24 of 24 items   12 of 12 / 24 of 24 items
Coverage, lines / branches         97.2% / 95.6%               97.2% / 95.6%
Router markers / deck DRC / LVS    0 / 0 / pass                0 / 0 / pass
Flow setup at SS after the ECO     +13.0 ps                    +11.8 ps
Other nets on the corridor         91.8 um in 469 nets         none
=================================  ==========================  ==========================

With no V6 landing left in the corridor, nets at corridor heights that
used to climb to M7 there now stay on M5 until they leave it. M7 lost
13,600 um of wire and M5 gained 11,900 um. The clock nets are among them
(M7 from 2,411 to 1,674 um, M5 from 3,746 to 4,518 um, read from the two
final DEFs). M5 has about 1.5 times the resistance of M7 in the kit's
layer figures (19.3 against 12.5 ohm/um), so the clock insertion grew
by 3.8 ps at SS and the skew by 11.7 ps. That cost 3.2 ps of setup, 2.3 ps
of hold at FF and 3.6 ps of port skew, and the drop at the clock tap
buffer of bank A0 rose by 0.12 points. Every figure stays inside its
sign-off limit, but port skew now misses the plan's budget of 30 ps. The
latest port registers are the east stage's flops, behind that stage's
clock gate and three levels of its local tree, at 382.4 ps against a mean
of 350.7 ps at SS (375.0 against 346.9 ps in r09). No attempt to win the
1.7 ps back was made in this run.

The five worst setup paths in the functional mode at SS are given in the
following table, from the run's timing/func/SS/setup.rpt as read by
``scripts/worst_paths.py --period 0.7092``.

==  ==================================  ===============================  ======  =====  ======  ====================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ====================================
1   pt_in_valid                         u_pt_west valid_q                +13.4   -42.1  9       hold buffer BUFx4, 39.7 ps
2   lane 1 product_im[19]               lane 1 acc_im[37]                +17.6   -39.2  14      OA21x2, 81.0 ps
3   u_pacc bin[1][25]                   u_pacc im_high_low[1][16]        +18.7   -5.3   17      XOR2x2, 8.6 fF, 67.2 ps
4   u_cordic product[0]                 u_cordic y[23]                   +20.0   -7.5   17      OA332x1, 61.8 ps
5   u_ifft twiddle_sin[1][9]            u_ifft re_sin[1][2][19]          +20.0   -15.5  16      AO222x2, 78.3 ps
==  ==================================  ===============================  ======  =====  ======  ====================================

The worst hold paths at FF are the same in both modes and are given in
the following table, from timing/func/FF/hold.rpt and
timing/shift/FF/hold.rpt.

==  ==================================  ===============================  ======  =====  ======  ====================================
#   Start                               End                              Slack   Skew   Stages  Largest arc after the launch
==  ==================================  ===============================  ======  =====  ======  ====================================
1   u_pt_west data_q[88]                u_ifft chunk_im[1][0][21] (SI)   +7.7    +22.1  2       wire into SI, 0.3 ps
2   u_ifft a_addr_q[15]                 u_bank_a1 SRAM                   +7.8    +20.8  5       hold buffer BUFx4, 18.4 ps
3   u_pt_west data_q[92]                u_ifft chunk_im[1][2][8] (SI)    +7.9    +22.5  2       wire into SI, 0.6 ps
==  ==================================  ===============================  ======  =====  ======  ====================================

The flow's own hold figure after the ECO was +2.0 ps against the sign-off
command's +7.7 ps. The flow times both corners in one session with the
same constraints, and the difference was not traced further.

6 Pass-through Bus
==================

The stage 1 to stage 2 paths of the bus in the functional mode gave the
figures in the following table, from ``make bus-report`` on this layout
and its SPEF, one corner a session. The slew limit is 320 ps.

======  ============  ===========  ==========  ===========
Corner  Worst setup   Worst hold   Worst slew  Worst load
======  ============  ===========  ==========  ===========
SS      +147.5 ps     +133.6 ps    204.6 ps    30.9 fF
TT      +326.5 ps     +84.8 ps     120.7 ps    31.0 fF
FF      +430.2 ps     +54.1 ps     88.5 ps     31.1 fF
======  ============  ===========  ==========  ===========

The bus now keeps the wires of its own first routing pass, since it is
held while the others are routed. Its worst slew at SS, at the QN pin of
west stage flop data_q[327], rose from 184.2 to 204.6 ps.

7 Power and Clock Gating
========================

The power by group at TT in the sustained workload is given in the
following table, from ``make power-groups`` on the routed netlist. The
netlist ran four-state from X and printed BENCH PASS and
measurement_cycles 39,975, and 12.9% of the net time in the window was
unknown. The SRAM figures rest on typical-only views.

=============  ==========  ==========
Group (mW)     r09         r11
=============  ==========  ==========
SRAMs          51.09       51.09
Clock tree     5.24        5.28
Lanes          14.24       14.27
Transform      3.27        3.28
Pass-through   0.01        0.01
Rest           3.54        3.55
Total          77.38       77.47
=============  ==========  ==========

The netlist's flops are those of r09, and ``make clock-gating`` gave the
same shares: 10,114 of 12,662 flops (79.9%) behind one of 25 clock gates.

8 Not Checked
=============

The lock check compared the project with the locked limits in the working
build. The RTL match compared the netlist with scan_en at 0, and 1,665 of
its 39,622 compare points rest on 20,000 random cycles rather than a
proof. SRAM timing, power and drop rest on the typical-only views. The
difference between the flow's hold figure and the sign-off command's was
not traced.
