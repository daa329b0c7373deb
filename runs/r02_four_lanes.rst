.. ===========================================================================
.. r02_four_lanes.rst  Synthesis and placement at four lanes
.. ===========================================================================

============================================
r02: Synthesis and Placement at Four Lanes
============================================

1 Result
========

The design at ``LANES`` = 4 (RTL at commit 67a0013) was synthesized, floorplanned
with the scan swap, stitched into 16 chains and placed with timing repair at
SS. The following table compares it with r01.

==============================  ==============  ==============
Figure                          r01 (6 lanes)   r02 (4 lanes)
==============================  ==============  ==============
Synthesized cells               83,088          71,183
Registers                       13,739          12,662
Standard-cell area (synthesis)  11,098 um²      9,595 um²
Placed cells                    n/a             75,025
Placed cell area                n/a             11,151 um²
Die                             n/a             271.08 x 135.54 um
Core                            n/a             266.76 x 131.22 um
Utilization                     n/a             60.4%
Setup WNS at SS (ideal clocks)  n/a             +28.4 ps
TNS                             n/a             0
SLVT share                      n/a             0%
==============================  ==============  ==============

The core is sized from the synthesized area, the exact growth of the scan
swap and an allowance of 10% for repair and the clock tree, so utilization is
expected to rise towards 62% after the clock tree. Legalization alone cost
55 ps before a second repair after it, which is why the placement stage
repairs twice.

Every floorplan region stays under the 65% density limit, as the following
lines of ``scripts/region_density.py`` show.

::

  west strip             10.7      1410       536    38.0%
  transform block        59.3      1667       777    46.6%
  power profile          28.6       870       319    36.7%
  lane channel 0         70.0      2819      1340    47.5%
  stream gap             17.2      1445       600    41.5%
  lane channel 1         70.0      2819      1419    50.4%
  south band west        87.9      4142      2085    50.3%
  south band centre     122.2      5762      2862    49.7%
  south band east        35.0      1650       826    50.0%
  east strip             11.0      1443       545    37.7%

The early sign-off run on the placed DEF passed every check that it makes.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 13 s
  PASS  exceptions   3 of 3 items passed, 369 s
  PASS  sdc          21 of 21 items passed, 371 s
  PASS  constrained  19 of 19 items passed, 371 s
  SIGNOFF PARTIAL srspm (not signed off): 5 passed

2 Not Checked
=============

Timing is before the clock tree, with ideal clocks, at SS alone, and the SRAM
paths rest on typical-only views with a 10% derate, so the slack is an
estimate. Hold, routing and the pass-through corridor's route guides come with
the later stages.
