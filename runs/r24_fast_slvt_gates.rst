.. ===========================================================================
.. r24_fast_slvt_gates.rst  The 1.6 GHz grade with SLVT clock gates
.. ===========================================================================

=====================================================================
r24: The 1.6 GHz Grade with SLVT Clock Gates
=====================================================================

1 Reason
========

Run r23 missed setup at one endpoint, the enable of the west pass-through
stage's clock gate (-24.1 ps at SS). The gate's RVT enable setup took
64.1 ps of a budget that the gate's early clock had already cut to about
60 ps.

2 Change
========

Every clock gate takes the SLVT flavour of its cell at the floorplan
(``clock_gate_flavour`` in ``flow/fast.tcl``, commit c4f6c35). Nothing
else changed. Repair may still size a gate, and the IFFT's gate ended as
an LVT ICGx8DC.

3 Result
========

The gate's enable setup fell from 64.1 to 35.2 ps, and the tree builder
gave the gate a leaf buffer of its own. The sign-off command's slack
check on the routed layout gave::

  PASS  slack        36 of 36 items passed, 178 s
  figures: period_ns=0.625 setup_slack_ns=0.007593 hold_slack_ns=0.004909

The whole sign-off run that followed on the same layout gave::

  FAIL  frozen       1 of 3 items passed, 198 s
          fail pins: 153 changes: clk_ring (was M5 132.48 0.0 132.504 0.084, is M5 138.624 0.0 138.648 0.084), ...
          fail pin_order: 117 changes: clk_ring (was bottom edge after scan_out[11], is bottom edge after scan_out[1]), ...
  SIGNOFF FAIL srspm_fast (not signed off): 29 passed; failed: frozen, record; not applicable: antenna, levels, faults

Every other check passed, among them slack, clocks, electrical, DRC, LVS,
IR drop, gate simulation (24 of 24), equivalence, the RTL match and
mutants (90% of all, 75% of control). The record check failed because
``runs/signoff.csv`` held no row of the grade yet. The main figures of
this layout are given in the following table against the 1.41 GHz base
(run r20).

==============================  ==============  ==============
Figure                          r20 (709.2 ps)  r24 (625 ps)
==============================  ==============  ==============
Setup slack at SS               +12.4 ps        +7.6 ps
Hold slack at FF                +3.4 ps         +4.9 ps
Hold endpoints under 5 ps, FF   94              2
Port register skew              22.2 ps         28.5 ps
Clock skew                      64.2 ps         175.4 ps
Power at the workload           95.8 mW         106.9 mW
Leakage                         1.72 mW         1.88 mW
Static IR drop, worst rail      1.32%           1.43%
Placed cells                    85,182          82,135
SLVT share                      0%              16.24%
==============================  ==============  ==============

The hold endpoints under 5 ps were counted from the sign-off command's
functional FF timing table (``timing/func/FF/sta.tsv``, hold slack under
0.005 ns); every one of them is a pass-through data input into the west
stage.

4 Fix
=====

The pins failed the drop-in test. The pass-through pins are placed by
rule and matched, but the other 180 pins are spread by the pin placer
along their edges from the netlist's connections, and the grade's
netlist is not the base's. The grade now copies those pins, shape and
place, from the base's floorplan (``PIN_SOURCE`` in ``fast/grade.mk``),
and ``make fast`` builds that floorplan first (run r26). The record
check is met by recording the grade's figures with the whole sign-off
run of the layout that is released.
