.. ===========================================================================
.. r36_clock_detour_repair.rst  Clock wires across the SRAM band
.. ===========================================================================

=====================================================================
r36: Clock Wires across the SRAM Band
=====================================================================

1 Run
=====

Both grades were laid out again from the clock tree stage on, on release
3.0's pins, with the routing ECO of r35 and two changes to the clock tree
stage (``flow/cts.tcl``):

- The clock gates are left to the repairs, as in r33, which met setup
  after detailed routing; r32 had kept them at the synthesized ICGx1.
- Each clock buffer whose input wire crosses the SRAM band at the
  corridor's heights, and below which port registers or a pass-through
  gate lie, is tried beside where it stands and just below and above the
  corridor's heights, where such a wire crosses the SRAMs on free M6. At
  each place it is hung on the nearest six tree nets with no SRAM between
  and an arrival within 30 ps of its own driver's, and kept where its port
  registers lie nearest the flop mean at SS on placement parasitics.

The tree builder had left the grade's east gate buffer on a leaf at
x = 185 um across two SRAMs (r32), and the base's ``u_pt_east.valid_q``
behind a 126 um wire across ``u_ant_mem3`` (r35). The stage moved six
buffers in the base (among them ``clkbuf_leaf_103_clk_core``, the valid
flop's leaf) and five in the grade (among them the east gate buffer, now
just above the corridor on the same leaf). The base ran at eight threads,
the grade at seven.

2 Result
========

Routed and extracted, one corner a session, and ``make port-offset``
(worst port register against the flop mean, limit 30 ps):

=========================  ==========  ==========
Figure                     Base        Grade
=========================  ==========  ==========
Setup at SS                +5.6        +1.0
Hold at FF                 +8.0        +7.9
Port offset at SS          +32.3       +20.6
Port offset at TT          +29.7       +15.6
Port offset at FF          +28.2       +12.6
=========================  ==========  ==========

The grade's east output registers now lie -10.3 to +20.6 ps from the
mean at SS (r32: up to +39.2), and the grade passed the port offset
check at all three corners. In the base, the pass-through registers came
within 7.7 ps, but the 39 s_axis registers of ``u_ingest`` lay 27.6 to
32.3 ps after the mean at SS. They hang below ``clkbuf_4_13_0_clk_core``,
which stands just above the corridor and so was not moved, on a net that
also feeds sinks across two SRAMs and whose 272 um of wire detours.

A trial that also moved every buffer on such a net (14 buffers in the
base) put port registers up to 186.9 ps off the mean on placement
parasitics, with a clock pin slew of 135 ps, at the clock tree stage; it
was not taken further. Run r37 takes the s_axis registers up in the
routing ECO, where the parasitics are extracted.

No sign-off run judged these layouts.
