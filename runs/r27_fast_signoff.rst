.. ===========================================================================
.. r27_fast_signoff.rst  Whole sign-off run of the 1.6 GHz grade, r26 layout
.. ===========================================================================

=====================================================================
r27: Whole Sign-off Run of the 1.6 GHz Grade
=====================================================================

1 Run
=====

``signoff run signoff/srspm_fast.toml -j 8 --out build/signoff/srspm_fast
--record`` on the layout that ``make THREADS=8 fast`` built from commit
cff1f17 (run r26, row V8: the west clock gate in four copies, LVT hold
buffers), with ``views/fast`` rebuilt by ``make fast-views`` and committed first. ``make THREADS=6 fast-checks`` ran
beside it on the same layout.

2 Result
========

::

  FAIL  clocks       13 of 16 items passed, 2092 s
          fail port_skew/func/SS/clk_core: 0.044837 ns (at most 0.03125), u_pt_west.valid_q$_DFF_P_/CLK at 0.3479, mean 0.303; 129 of 1130 port registers over
          fail port_skew/func/TT/clk_core: 0.038102 ns (at most 0.03125), u_pt_west.valid_q$_DFF_P_/CLK at 0.266, mean 0.2279; 58 of 1130 port registers over
          fail port_skew/func/FF/clk_core: 0.033556 ns (at most 0.03125), u_pt_west.valid_q$_DFF_P_/CLK at 0.2201, mean 0.1865; 1 of 1130 port registers over
  figures: bench_measurement_cycles=39975 synth_cells=67636 die_area_um2=36742 core_area_um2=35004 cell_area_um2=11872 wire_length_um=6.93e+05 power_mw=107.04 period_ns=0.625 setup_slack_ns=0.009462 hold_slack_ns=0.002653 timed_endpoints=54137 exceptions=21 excepted_endpoints=3892 max_delays_ns=10.625
  SIGNOFF FAIL srspm_fast (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

Every other check passed: rebuilt (the committed views equal the built
ones), lock, frozen (pins, pin order and outline equal the base's, so the
grade is a drop-in), slack (setup +9.5 ps at SS, hold +2.7 ps at FF),
corners, electrical, DRC, LVS, routing, IR, power, bench (16 of 16),
gate simulation (24 of 24), equivalence, the RTL match, coverage and
mutants. The record check wrote the grade's 14 figures to
``runs/signoff.csv``. The grade's own checks (``make fast-checks``: scan
shift through all 16 chains, unknown outputs after reset, the
pass-through's two cycles, the corridor, SLVT share, region density,
spare reach, the floorplan targets) reported "0 own checks of the 1.6 GHz
grade failed".

Six hold endpoints were under 5 ps at FF in the functional mode (counted
from ``timing/func/FF/sta.tsv``, hold slack under 0.005 ns): three IFFT
bank A write data registers, one bank B write data register and two west
pass-through data inputs.

3 Cause and Next Step
=====================

The grade is not signed off. The four clock gate copies of the west stage
gave their data flops shallower trees, and the tree builder balanced them
against the mean; the ungated valid flop of the stage was left 44.8 ps
after the mean at SS, over the bar of 5% of the period (31.25 ps), and
129 port registers are over it at SS. The flow's own clock report checks
the plan's 30 ps only at the clock tree stage and did not stop the
layout. The next layout to try is r26's row V7 (an own LVT clock buffer
for the single west gate before the tree, no copies: +12.4 / +6.2 ps in
the flow), built at 8 threads, with the port register offsets read from
``make fast-clock-insertion`` before sign-off. It was not built at 8
threads nor signed off in this run.
