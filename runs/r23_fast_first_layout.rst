.. ===========================================================================
.. r23_fast_first_layout.rst  First layout of the 1.6 GHz grade
.. ===========================================================================

=====================================================================
r23: First Layout of the 1.6 GHz Grade
=====================================================================

1 Reason
========

The 1.6 GHz grade (srspm_fast) is release 2.0's function laid out at a
clk_core period of 625 ps in the 1.41 GHz grade's outline. This run is its
first layout, made to find which paths of the base's flow miss at the
shorter period once synthesis maps for it.

2 Change
========

The grade runs the base's stage scripts in ``build/fast`` with
``make fast``. ``fast/grade.mk`` sets ``CORE_PERIOD_PS`` to 625, which the
functional constraints take as the period, with a setup uncertainty of
18.8 ps. Synthesis of the RTL copy with the ECO's patch (``build/eco/src``)
maps to LVT and SLVT cells, with every RVT cell barred but the clock gate
that the RTL instantiates. ``flow/fast.tcl`` fixes the die at 271.08 x
135.54 um, lets repair use SLVT, and asks for 15 ps of setup margin in
the repair stages. Every repair stage ends by holding SLVT to 25% of the
cells. The floorplan, pins, grid, spares, clock tree and routing scripts
are the base's.

Before the layout, three syntheses of the copy were compared at the slow
corner, as given in the following table. The estimate is synthesis's own,
with wires by an estimate of the layout.

====================  =======  =========  ==============  ======================
Cells                 Count    Area um²   SLVT share      Estimated miss
====================  =======  =========  ==============  ======================
LVT, RVT at 709.2 ps  71,381   9,603      0%              4 ps
LVT at 625 ps         70,235   9,573      0%              50 ps (at pt_out)
LVT, SLVT at 625 ps   67,636   9,291      21.8%           8 ps (1.2%)
====================  =======  =========  ==============  ======================

The LVT and SLVT netlist was taken. Its 14,765 SLVT cells and smaller area
leave room under the cap for the layout's repair and hold buffers.

3 Result
========

Placement met its estimate with +7.1 ps at SS. The repair of the placed
design moved 10,934 cells to RVT where their paths had slack, so the
placed design held 26,952 LVT, 35,642 RVT and 10,591 SLVT cells (14.5%).
The routed layout had no router violation. The sign-off command's slack,
clocks and electrical checks, run on it alone, gave the following lines.

::

  PASS  electrical   13 of 13 items passed, 180 s
  FAIL  slack        35 of 36 items passed, 180 s
          fail setup/func/SS: -0.02407 ns (at least 0), pt_in_valid to u_pt_west.u_cg.u_icg/ENA; 1 of 26471 endpoints miss, by 0.02407 ns in all
  PASS  clocks       16 of 16 items passed, 805 s
  figures: period_ns=0.625 setup_slack_ns=-0.02407 hold_slack_ns=0.001748

One endpoint missed: the enable of the west pass-through stage's clock
gate, which pt_in_valid drives through its input buffer. Its path at SS
read as follows in the flow's routed report.

::

                      390.0  725.5 ^ input external delay
     2    5.7   15.0   19.2  748.0 ^ input8779/Y (BUFx6f_ASAP7_75t_SL)
                15.6    1.6  749.6 ^ u_pt_west.u_cg.u_icg/ENA (ICGx1_ASAP7_75t_R)
                ...
                31.5    5.7  805.8 ^ u_pt_west.u_cg.u_icg/CLK (ICGx1_ASAP7_75t_R)
                      -18.8  787.0   clock uncertainty
                      -64.1  722.9   library setup time
                             -26.7   slack (VIOLATED)

The input budget counts from the mean clock arrival of the registers
(335.5 ps here), but the gate's clock arrives 155 ps ahead of it, because
the gate feeds a local tree of three levels to its 513 flops. Of the
216.2 ps that the port leaves, the gate's early clock and its 64.1 ps of
enable setup in RVT take more than all. Every other endpoint met, the
next worst being pass-through data inputs at +8 ps in the flow.

Hold passed with +1.7 ps at FF. The 106 endpoints under 5 ps were all
pass-through data inputs into the west stage, whose flops lay 32 ps after
the reference register at FF and ahead of it at SS, because their clock
branch carries more wire than the mean one and wire delay does not scale
with the corner.

4 Fix
=====

The clock gates take the SLVT flavour of their cell at the floorplan
(``clock_gate_flavour`` in ``flow/fast.tcl``). Its enable setup at SS is
34 to 43 ps against 59 to 64 ps in RVT, which is worth about 20 ps on the
missed path, and its shorter clock-to-output lets the gate sit a little
later in the tree (run r24).
