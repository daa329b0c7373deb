.. ===========================================================================
.. r04_second_signoff.rst  Second full sign-off run, naming and scan fixes
.. ===========================================================================

================================================
r04: Second Full Sign-off, Naming and Scan Fixes
================================================

1 Changes Since r03
===================

The flow changes between r03 and r04 were the following.

- The SRAM clock tap nets and the fanout split nets got names of their own,
  apart from their buffers, so that Yosys reads the final netlist.
- Every port got a buffer, and the scan enable reaches the pass-through
  stages through buffers.
- The scan inputs got 25 ps of hold padding in the shift session.
- Each scan chain now ends on a flop whose D gate reads its domain's reset.
  The four-state check of the routed netlist had found scan_out[14:0]
  unknown after reset, because the chains ended on datapath flops. A first
  rule that took the reset anywhere within three gates still left
  scan_out[5] unknown, since the crossing words read the reset only in their
  load enable.

2 Result
========

The layout of commit 6f570c8 went through the whole sign-off command with
6 cores in 41 minutes, and ended in SIGNOFF FAIL with 26 checks passed. The
constant m_axis_tlast failed structure, and is now allowed with its reason
(structure then passed alone). The static drop failed. The figures are
compared with r03 in the following table.

==========================  ==================  ============  ============
Figure                      Limit               r03           r04
==========================  ==================  ============  ============
Setup slack, func SS        >= 0                +26.4 ps      +24.4 ps
Hold slack, worst           >= 0                -14.1 ps      +9.8 ps
Port register skew          30 ps               15.1 ps       11.6 ps
Clock skew                  n/a                 24.9 ps       22.9 ps
Clock pin slew (TT)         60 ps               34.0 ps       29.2 ps
Electrical                  pass                fail          pass
Parasitics                  every net           13 missing    pass
Gate simulation             24 runs             12 of 13      24 of 24
Equivalence, RTL match      proved              not read      pass
Crossings, structure        pass                not read      pass
Placed cells                about 80,000        81,009        82,187
Utilization                 62%                 62.05%        62.35%
Power (workload, TT)        n/a                 not run       97.2 mW
Static IR drop              3% per rail         not run       6.53%
==========================  ==================  ============  ============

The drop is the one miss. Its report lines are these.

::

  FAIL  ir           0 of 2 items passed, 1885 s
          fail drop/VDD: 6.5257 % (at most 3), 45.7 mV at _078976_ (152.604, 87.75)
          fail drop/VSS: 6.5094 % (at most 3), 45.6 mV at _078978_ (152.604, 86.94)

3 Diagnosis
===========

Of the 97.2 mW, 69.1 mW is in the SRAM macros, as their Liberty views and
the specification's per-macro figures add up, so the current is drawn
mostly in the macro band. The worst point lies inside the pass-through
corridor (58.9 to 124.4 um of height), where the grid leaves out M6 straps
and their vias to keep the corridor's tracks free (design-review finding
DR-06). M5 and M7 both run north-south, so over those 65.5 um the rails are
fed only along the 0.12 um M5 straps from the corridor's edges.

The corridor rule buys little: other nets already carry 69.8% of its M6
wire. The fix under trial puts M6 straps across the corridor at the grid's
5.4 um pitch. Its result is recorded in r05.

4 Not Checked
=============

SRAM timing, power and drop rest on typical-only views and on the
specification's assumed SRAM power, so they are estimates. The DRC deck ran
on 79 of 392 windows, as the command samples them.
