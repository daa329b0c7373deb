.. ===========================================================================
.. r03_first_signoff.rst  First full sign-off run on the routed layout
.. ===========================================================================

==========================================
r03: First Full Sign-off, Routed Layout
==========================================

1 Result
========

The first routed layout (flow at commit 9acd2cd, RTL at 67a0013) went
through the whole sign-off command in both modes at every corner, in
28 minutes with 6 cores. It ended in SIGNOFF FAIL with 18 checks passed. The
main figures are given in the following table.

==========================  ==================  ==================
Figure                      Limit               r03
==========================  ==================  ==================
Setup slack, func SS        >= 0                +26.4 ps
Setup slack, func TT / FF   >= 0                +149.8 / +186.9 ps
Hold slack, func SS/TT/FF   >= 0                +28.1 / +14.6 / +6.0 ps
Hold slack, shift SS/TT/FF  >= 0                -7.3 / -11.0 / -14.1 ps
Clock skew                  n/a                 24.9 ps
Port register skew          30 ps               15.1 ps
Clock pin slew (TT)         60 ps               34.0 ps
Placed cells                about 80,000        81,009
Utilization                 62%                 62.05%
Router markers              0                   0
DRC (judged rules)          0                   0
Coverage, lines / branches  90% / 90%           97.2% / 95.6%
Mutants, all / control      85% / 70%           90% / 75%
==========================  ==================  ==================

2 Failures and Causes
=====================

Seven checks (gatesim on the final netlist, equiv, rtl, structure,
crossings, power and ir) stopped before judging anything, on one naming
fault:

::

  ERROR: Cannot add cell `\u_ant_mem0.u_macro_clktap' because a signal with
  the same name was already created

The clock tree stage gives each SRAM's clock tap buffer and its output net
the same name. Yosys, which these checks read the netlist with, refuses
that. The same 13 nets are the ones reported without parasitics, so the
parasitics check fails on them too. The fix is to give the tap net a name of
its own.

The remaining failures have causes of their own:

- electrical: the scan enable reaches the 513 data flops of each
  pass-through stage with 0.60 ns of slew (limit 0.32 ns), because the
  stages' flops are fixed in their strips and the scan enable tree does not
  reach them with a buffer. 31 inputs (pt_in_valid, ring_in_data and
  others) meet logic with no buffer between the port and the logic.
- slack: three to four shift-mode hold endpoints miss by up to 14 ps, from
  scan_in[1] to the first flop of its chain, at every corner.
- record: no row in runs/signoff.csv yet, as expected before a run with
  ``--record``.

3 Not Checked
=============

The SRAM paths rest on typical-only views. Power and IR drop did not run,
so no power figure exists yet. The pass-through corridor on M6 carried
61% of its wire in other nets, which the plan's corridor rule does not allow
(design-review finding DR-06); no sign-off check judges it.
