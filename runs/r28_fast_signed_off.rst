.. ===========================================================================
.. r28_fast_signed_off.rst  The 1.6 GHz grade with its own west gate buffer
.. ===========================================================================

=====================================================================
r28: The 1.6 GHz Grade Signed Off
=====================================================================

1 Run
=====

The layout is r26's row V7, built with ``make THREADS=8 fast`` from
commit 29bdc5e: ``flow/fast.tcl`` keeps the west pass-through stage's
single clock gate (no copies) and gives it an LVT clock buffer (BUFx4) of
its own beside it before the tree is built. The same commit removes a
leaf clock buffer that the clock tree stage's across-macro moves had left
with no load (``clkbuf_leaf_3__013565_``, in lane 3's gated tree), which
``make fast-clock-insertion`` refused as a clock driver without
parasitics. The base's layout, which has no such leaf, was built again
after the change and its routed DEF is still
c52478fa2e0d627010c2aa28e86b90b9490c6cf89b2eac44b5028741f26d51eb
(sha256), that of r20.

Then ``make fast-clock-insertion`` and ``make fast-views`` ran, the
abstract and both timing models were copied into ``views/fast`` and
committed, and ``signoff run signoff/srspm_fast.toml -j 8 --out
build/signoff/srspm_fast --record`` ran beside ``make THREADS=6
fast-checks``.

2 Flow
======

The flow's routed timing, one corner a session on extracted parasitics,
gave +9.4 ps of setup at SS and +5.9 ps of hold at FF (at 7 threads in
r26 the same settings gave +12.4 and +6.2 ps). ``make
fast-clock-insertion`` at SS put the 1,130 port registers between 15.9 ps
before and 23.3 ps after the mean of the flops (311.3 ps), against the
plan's 30 ps, where r27 had the west valid flop 44.8 ps after it. The
west gate's clock pin lies 104.9 ps ahead of the mean, and its 512 flops
11.7 ps after it.

3 Result
========

::

  PASS  clocks       16 of 16 items passed, 1927 s
  figures: bench_measurement_cycles=39975 synth_cells=67636 die_area_um2=36742 core_area_um2=35004 cell_area_um2=11977 wire_length_um=6.9559e+05 power_mw=107.2 period_ns=0.625 setup_slack_ns=0.015302 hold_slack_ns=0.004879 timed_endpoints=54125 exceptions=21 excepted_endpoints=3886 max_delays_ns=10.625
  SIGNOFF PASS srspm_fast: 30 passed; not applicable: antenna, levels, faults, record

Every check passed. The figures of the run are given in the following
table.

==============================  =============================================
Item                            r28
==============================  =============================================
Setup at SS                     +15.3 ps, pt_in_valid to the west gate's
                                enable
Setup at TT / FF                +67.5 / +95.9 ps (same path)
Output setup at SS              +39.3 ps, pt_out_data[4]
Hold at FF                      +4.9 ps, pt_in_data[465] to the west stage
Port register skew, clk_core    22.1 ps SS, 24.0 ps TT, 26.3 ps FF (bar
                                31.25 ps), u_pt_east data flops
Clock pin slew at TT            31.9 ps (limit 60)
Data slew at SS                 281 ps (limit 320)
Static IR drop                  1.13% VDD, 1.40% VSS (limit 3%)
Power at the workload, TT       107.2 mW
Bench, gate simulation          16 of 16, 24 of 24
Mutants, all / control          90% / 75%
Coverage, lines / branches      97.19% / 95.59%
Frozen against the base         pins, pin order and outline: 0 changes
==============================  =============================================

The record check wrote the grade's 14 figures to ``runs/signoff.csv``,
in place of r27's.

4 Hold Endpoints at FF
======================

Two hold endpoints were under 5 ps at FF in the functional mode, both west
pass-through data inputs (pt_in_data[465] at +4.9 ps and pt_in_data[412]
at +5.0 ps), counted from ``timing/func/FF/sta.tsv`` of this run as the
rows ``slack min`` with a slack under 0.005 ns. r27 had 6, and the base 94
(run r20) and its ECO 73 (run r21).

5 Cells, Leakage and Placement
==============================

``scripts/slvt_share.py`` on the final DEF counted 84,158 cells: 32,177
LVT, 37,377 RVT and 14,604 SLVT (17.35%, cap 25%), against 27,714 LVT and
57,468 RVT of 85,182 in the base (r20). Leakage at TT, summed from the
sign-off command's ``power/instances.tsv``, was 1.897 mW: 1.676 mW in the
13 SRAMs, 0.174 mW in the SLVT cells, 0.043 mW in the LVT cells and
0.005 mW in the RVT cells. The base's was 1.715 mW (run r20).

The grade's own checks (``make fast-checks``) reported "0 own checks of
the 1.6 GHz grade failed": utilization 62.86% with spares, region density
at most 56.9% (south band centre), the corridor free of other nets, spare
reach 18.4 um with all 54 groups complete, SLVT share as above, scan
shift through all 16 chains, no unknown control output after reset, and
the pass-through's two cycles.

``scripts/region_density.py --unit`` placed the lanes' registers as in
the following table, by share of each lane's named cell area.

=======  ==========================================================
Lane     Regions
=======  ==========================================================
0        south band centre 70.8%, south band east 25.0%, lane
         channel 0 4.2%
1        south band centre 91.0%, lane channel 0 9.0%
2        lane channel 0 49.0%, south band centre 32.1%, lane
         channel 1 18.8%
3        lane channel 1 50.2%, stream gap 37.4%, lane channel 0
         7.3%, south band centre 5.2%
=======  ==========================================================

At SS the lanes' worst accumulator endpoints had +44.9 ps (lane 0),
+57.8, +48.0 and +57.7 ps, and the worst endpoint inside any lane +21.7 ps
(lane 2, a multiplier stage). The antenna buffer reads had +249.2 ps from
the SRAM output to the read register, +83.1 ps from the read registers to
the lane select (``u_zctrl.element_reg``) and +335.8 ps from the select
into the lanes.

6 Decision
==========

The grade is signed off with this layout, which is committed, with its
views, in ``views/fast``. The layout that is released must be built at 8
threads, since the flow's results depend on the thread count.
