.. ===========================================================================
.. r01_first_synthesis.rst  First synthesis at six lanes
.. ===========================================================================

===============================
r01: First Synthesis, Six Lanes
===============================

1 Result
========

The first synthesis of the full design ran at the planned ``LANES`` = 6, with
every unit and all 13 SRAMs at full size. Its figures are given in the
following table.

=======================  ==========
Figure                   Value
=======================  ==========
Cells                    83,088
Registers                13,739
Area with macros         20,929 um²
Standard-cell area       11,098 um²
WNS before repair        -201.8 ps
=======================  ==========

The count is about 21% over the plan's 68,500 synthesized cells. Repair, hold
buffers and the clock tree add a further 15 to 20%, so six lanes would place
about 96,000 to 100,000 cells against the planned 80,000.

2 Decision
==========

A zoom lane synthesizes to about 5,700 cells, and zoom control with its lanes
fell from 37,700 cells at six lanes to 26,100 at four in unit synthesis. Four
lanes therefore give about 71,500 synthesized cells and about 82,000 to
86,000 placed, which is the value within 4 to 8 nearest 80,000. Five lanes
would place about 89,000 to 92,000.

Four lanes take eight refinement rounds. The workload run of the testbench
measured 39,975 cycles between reports at four lanes (33,447 at six), against
the limit of 47,000.

``LANES`` was set to 4 in commit f1314c3. The planned size of 80,000 placed
cells stands, so the specification's size was not corrected.

3 Not Checked
=============

The per-unit counts behind the decision come from unit synthesis runs, not
from the full netlist. The placed count is measured in r02.
