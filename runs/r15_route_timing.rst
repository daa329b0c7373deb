.. ===========================================================================
.. r15_route_timing.rst  Routed timing by corner, power and mutant survivors
.. ===========================================================================

=====================================================================
r15: Routed Timing by Corner, Power by Group and Mutant Survivors
=====================================================================

1 Routed Timing
===============

The route stage's own hold figure was +2.0 ps at FF on the layouts of r11
and r13, against the sign-off command's +7.7 ps on each, and the
difference had not been traced. Its report ended as follows on the r13
layout.

::

  repaired on extracted parasitics, extracted again
  Group                                 Slack
  clk_core                               11.8
  Group                                 Slack
  clk_core                                2.0

Its worst hold path ran from input pt_in_data[101] to the west
pass-through stage, through three hold buffers, with an input external
delay of 180.6 ps.

The port budgets count from the clock arrival of one reference register,
which the constraints pick when the SDC is read (srspm: SRS Positioning
Measurement Unit, section 10.2). The ECO session of the route stage reads
the SDC on the routed database before its own edits and before the
extracted parasitics, with SS and FF loaded together. The sign-off command
loads one corner. Three sessions on the r13 routed database, each with
the same SPEF, gave the figures in the following table at FF.

=============================  ============  ==========  ================
Session                        Input delay   Worst hold  pt_in_data[101]
=============================  ============  ==========  ================
SS and FF, SDC then SPEF       179.3 ps      +0.7 ps     +0.7 ps
FF alone, SDC then SPEF        180.5 ps      +1.9 ps     +1.9 ps
FF alone, SPEF then SDC        191.4 ps      +6.9 ps     +12.8 ps
=============================  ============  ==========  ================

The first row follows the route stage's order but reads the finished
database, which the ECO session has not yet changed when it reads the
SDC, and it lies 1.3 ps from the stage's figure. Read ahead of the
parasitics, the constraints take a register 11 to 12 ps earlier, and the
input hold paths read that much short. Loading both corners adds 1.2 ps.
With the parasitics first, the worst hold is the one that the sign-off
command reports, at the scan input of u_ifft chunk_im[1][0][21], and lies
0.8 ps from its figure. The ECO repairs slew and load only, so the
reference read there moved no cell. The hold buffers at the pass-through
inputs were added before the ECO, by repairs that time estimated
parasitics.

A report stage (``flow/route_timing.tcl``, commit 9c89f45) now times the
routed database one corner a session, in the functional mode, with the
SPEF read ahead of the SDC. Its report reads as follows on the r13 layout.

::

  routed and extracted, one corner a session
  Group                                 Slack
  clk_core                               11.0
  Group                                 Slack
  clk_core                                6.9
  route timing: SS port budgets count from u_ifft.operand[3][13]$_DFFE_PP_/CLK
  route timing: FF port budgets count from u_ifft.im_sin[1][2][3]$_DFF_P_/CLK

Its figures are given in the following table beside the sign-off
command's, whose hold is the worst of both modes. The routed slack check
of continuous integration reads this report. The layout is unchanged, and
its DEF has the SHA-256 that r14's report.json gives for its DEF.

==================  ====================  ====================  ===========
Figure              Route stage (before)  One corner a session  Sign-off
==================  ====================  ====================  ===========
Setup at SS         +11.8 ps              +11.0 ps              +13.6 ps
Hold at FF          +2.0 ps               +6.9 ps               +7.7 ps
==================  ====================  ====================  ===========

The worst setup path at SS is pt_in_valid to the west stage's valid_q in
both the report stage and the sign-off command. The report stage's
reference register is u_ifft operand[3][13] and the sign-off command's is
u_pacc pw_wdata_q[61]. The constraints' procedure that finds the mean
arrival has two branches, and the layout tool takes the one that reads the
midpoint of a single arrival report, while the sign-off command's timer
takes the one that walks every path. The 2.6 ps difference was not traced
to the arrivals of the two registers.

The sign-off command's second worst hold path at FF, from u_ifft
a_addr_q[15] to the address of u_bank_a1, has +7.8 ps there and +17.9 ps
in the report stage. Timed in the same one-corner session with the SPEF
that the sign-off command extracted from the final database, the path
reads +7.8 ps, so the gap lies in the parasitics alone. The SRAM's pin
buffer (u_bank_a1 u_macro_clkbuf) takes 65.2 ps with the sign-off
command's SPEF and 55.6 ps with the flow's, behind a tap wire of about
2.1 kOhm that the two extractions load with 24.1 and 22.9 fF. The flow's
figures for hold at the SRAM pins can therefore read about 10 ps high,
which is as much as the flow's hold margin.

2 Power by Group
================

``make power-groups`` ran on the r13 routed netlist and SPEF, the layout
of release 1.2, which had been judged from r11's. The netlist ran
four-state from X and printed BENCH PASS and measurement_cycles 39,975,
and 12.9% of the net time in the window was unknown. The figures are given
in the following table at TT. Every group equals r11's but the clock
tree, which rose by 0.2 uW.

=============  ==========  ==========
Group (mW)     r11         r15
=============  ==========  ==========
SRAMs          51.091      51.091
Clock tree     5.284       5.284
Lanes          14.268      14.268
Transform      3.278       3.278
Pass-through   0.008       0.008
Rest           3.545       3.545
Total          77.474      77.475
=============  ==========  ==========

The r11 column is taken from that run's log. The timer's totals give
5.2841 mW for the clock tree in r11 and 5.2843 mW here.

3 Mutant Survivors
==================

The sign-off command's mutant check passed in r13 and r14 with 26 of 30
mutants caught among all modules (bar 26) and 15 of 20 in control logic
(bar 14). Each of the nine survivors was traced in the RTL and simulated
with the testbench's 12 runs at three seeds, and with further stimulus
that was not committed: aborted symbols at antennas 1 to 3, core resets
every 233 cycles over a measurement and every 13 cycles over the final
pass, a core reset at each of 9 offsets around a report load, and a ring
reset at each of 13 ring cycles after a report. Every output was compared
with the unchanged design in every cycle. Eight never differed, and the
RTL gives a reason for each in the following table.

========================================  ========================================================
Survivor                                  Why no output was seen to differ
========================================  ========================================================
Lane 3 delay loaded in every cycle        The delay base and index base are constant within a
                                          round and change with its first element, when the
                                          lane loads them anyway.
pacc_waiting_q cleared without pacc_go    An IFFT ends nine passes after the previous
                                          antenna frees set B, and that antenna's power
                                          accumulation ends a few cycles after the release.
                                          The smallest gap seen was 2,391 cycles.
Result capture without ~ack_q             A repeated capture reloads the same word, which the
                                          source holds while the request is high.
Bank B0 chip enable stuck at 1            It adds reads at address 0 whose data no unit takes.
cordic_done inverted for result_bin_q     The peak bin changes only at the next detection,
                                          after the next symbol's 3,264 elements (12,690
                                          cycles after the load at the least seen).
b_addr_q and b_we_q kept over a flush     No unit enables set B before the next IFFT start
                                          clears them.
ifft_antenna reset to 2                   Nothing reads it before sym_start sets it to 0.
Lane 3 power_last held                    Zoom control reads only lane 0's power_ready.
========================================  ========================================================

The ninth, report_load left out of the core reset, can load the aborted
report's word into m_axis_tdata when a core reset lands on a report load.
m_axis_tvalid stays low, and the unchanged design shows such a word too at
two other offsets. The interface specifies m_axis_tdata for the beats it
transfers and holds while m_axis_tvalid is high (srspm: Interface, section
3.1), and gives no value while m_axis_tvalid is low, so no check that
follows from it can catch the change. The testbench was left as it is.

4 Not Checked
=============

The whole sign-off command was not run, since no committed input of the
layout or the bench changed. The survivors' analysis rests on simulation
and on reading the RTL, not on a proof. The reference registers that the
two branches of the mean-arrival procedure pick were compared only on the
worst setup path. The report stage times the functional mode alone, and
the shift mode's hold is judged by the sign-off command only.
