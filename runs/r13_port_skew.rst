.. ===========================================================================
.. r13_port_skew.rst  East stage clock gate in LVT for port skew
.. ===========================================================================

=====================================================================
r13: East Stage Clock Gate in LVT, Port Skew Back Inside 30 ps
=====================================================================

1 Reason
========

In r11 the port registers lay within 31.7 ps of their clock's mean arrival
at SS, which meets the sign-off command's bar of 35.5 ps (5% of the
period) but misses the plan's budget of 30 ps by 1.7 ps. The latest were
the east pass-through stage's data flops, at 382.4 ps against a mean of
350.7 ps. Their clock passes the stage's clock gate, an RVT ICGx1, and
three levels of the gate's local tree.

A timing session on the r11 layout and its SPEF at SS (with the derates of
the constraints) gave the east stage's clock pins at 406.9 ps against a
mean of 361.2 ps over all 12,662 registers. The next latest port
registers, in the stream ingest, reached 400.2 ps. With the gate swapped
in the same session, the stage's clock pins moved as given in the
following table.

==========================  ===============  ===============
East stage clock gate       Gate output      Stage flops
==========================  ===============  ===============
ICGx1, RVT (r11)            311.7 ps         406.9 ps
ICGx1, LVT                  298.8 ps         392.5 ps
ICGx2, LVT                  293.8 ps         383.6 ps
ICGx3, LVT                  294.6 ps         383.3 ps
==========================  ===============  ===============

The LVT ICGx1 has the same footprint and pins as the RVT one, so the
routed wires stand and no cell moves, and it gains 14.3 ps. The wider
cells would gain 9 ps more but need legalization and new routes. The
worst hold paths launched from the east stage at FF kept +10.2 ps in the
same session, because the stage's scan connections stay inside it.

2 Change
========

``flow/eco.tcl`` now ends by giving the east stage's gate the LVT flavour
of its cell (commit ccb2aee). The route stage ran again from the tree's
database and gave the layout of r11 up to that point (18, 2 and 0 other
nets on the corridor in its rounds, 41 nets routed again by the ECO).

3 Verdict
=========

``make signoff`` ran in the working build with ``--record``, on the
files of commit ccb2aee, and took 35 minutes on 8 threads.

::

  FAIL  rebuilt      1 of 3 items passed, 2 s
  PASS  clocks       16 of 16 items passed
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL srspm (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

As in r11, the committed timing models were the previous layout's.
``make release-views`` copied the new ones into ``views/``, and the
rebuilt check alone then passed (3 of 3 items). Every other check and
every own check passed (check_floorplan.py, slvt_share.py with 0.00% of
84,519 cells, region_density.py with the west strip and lane channel 1
densest at 55.2%, corridor_use.py with no other net on the corridor,
scan-shift, xprop and pass-latency). ``make equiv`` proved the routed
netlist equal to the RTL with scan_en at 0 (EQUIVALENT, 28 s), and
``make clock-gating`` found 10,114 of the 12,662 flops (79.9%) behind one
of 25 clock gates, as in r11.

``make views`` read the new models back against the layout and passed,
with a largest difference of 0.52 ps between a model arc and the flat
timing. The models' arcs in the following table are those of the
committed views. Only the clock to pt_out_data moved against r11.

========================================  ========  ========
Arc (ps)                                  SS        FF
========================================  ========  ========
clk_core to m_axis_tvalid                 527.2     288.9
clk_core to pt_out_data                   493.2     291.4
s_axis_tdata setup                        -35.0     -70.3
s_axis_tdata hold                         168.1     135.6
pt_in_data setup                          -73.8     -76.8
clk_ring to ring_out_valid                261.8     133.4
========================================  ========  ========

The clock insertion of the flat layout is that of r11: clk_core 261.5 to
374.7 ps at SS and 165.1 to 243.2 ps at FF, of which the SRAM clock pins
261.5 to 337.2 ps and 165.1 to 212.8 ps, and clk_ring 86.5 to 95.0 ps
and 53.2 to 58.5 ps. ``make doc-image`` drew the README's picture of
this layout, and it came out the same as r09's and r11's.

4 Figures
=========

The figures that moved are given in the following table, from the run's
report.json and ``make bus-report``. Beyond them, the power rose by
0.3 uW, the mean clock arrival fell by 0.6 ps at SS and by less at TT and
FF, the shift mode's setup slack moved by under 0.4 ps at each corner
(+5,362.7 ps at SS), its port skew figure rose from 38.9 to 39.5 ps
against a bar of 500 ps, and hold at TT rose by 0.006 ps. Every other
figure of report.json, the static drop among them (1.94%, 13.6 mV, on
VDD), equals r11's.

====================================  ============================  ============================
Figure                                r11                           r13
====================================  ============================  ============================
Port skew, func, SS / TT / FF         31.7 / 28.1 / 25.4 ps         27.9 / 25.0 / 24.2 ps
Latest port register at SS            u_pt_east data_q[431]         u_ingest tready_q
Setup slack, func, SS / TT / FF       +13.4 / +110.0 / +151.9 ps    +13.6 / +109.6 / +152.1 ps
Hold slack at FF                      +7.7 ps                       +7.7 ps
Clock to pt_out_data, model, SS / FF  506.8 / 296.3 ps              493.2 / 291.4 ps
Bus setup, SS / TT / FF               +147.5 / +326.5 / +430.2 ps   +135.4 / +319.1 / +425.8 ps
Bus hold, SS / TT / FF                +133.6 / +84.8 / +54.1 ps     +148.0 / +93.7 / +59.2 ps
====================================  ============================  ============================

The port registers now lie within 27.9 ps of the mean at SS, inside the
plan's 30 ps. The latest is the stream ingest's tready register, and the
east stage's clock-to-output at pt_out is 13.7 ps shorter at SS. The
stage 1 to stage 2 paths gave up 12.1 ps of setup at SS and gained
14.4 ps of hold, since their capture clock is earlier. The bus's worst
slew and load are those of r11 (204.6 ps and 30.9 fF at SS). The worst
setup and hold paths are those of r11, with +13.6 ps on the first setup
path.

5 Not Checked
=============

Power by group (``make power-groups``) was not run again, because the
netlist differs from r11's only in the flavour of one clock gate, and the
sign-off command's power moved by 0.3 uW. Its table in the record of r11
stands for this layout. The RTL match compared the netlist with scan_en
at 0, and SRAM timing, power and drop rest on the typical-only views.
