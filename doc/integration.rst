.. ===========================================================================
.. integration.rst  Hand-off views and integration rules of srspm
.. ===========================================================================

=============================
srspm: Integration Notes
=============================

1 Design
========

srspm is a flat hard macro on ASAP7 that measures the time of arrival and
the antenna phases of one uplink SRS symbol from four receive antennas. The
SoC carries two instances, one per 100 MHz carrier, on one register ring.
Each instance also passes the 513-bit bus from the uplink FFT to the PUSCH
equalizer through two register stages. The functions, ports and registers
are specified in the specification (srspm: SRS Positioning Measurement
Unit) and the interface specification (srspm: Interface).

2 Views
=======

2.1 Files
---------

From release 4.0 the views of the 1.41 GHz grade are those of the base's
own layout, which carries CFG_STATUS[1] in its logic (section 12).
``make views`` builds them into ``build/views/``. At a release the
abstract and both timing models are also committed in ``views/`` (``make
release-views``), and the base's sign-off run holds them equal to the ones
just built. Releases 2.0 and 3.0 committed the views of the metal-only ECO
(section 10), whose abstract was the base's. The netlist, SPEF and GDS are
not committed and are rebuilt by make. The views of the 1.6 GHz
grade have the same files, built by ``make fast-views`` into
``build/fast/views/`` and committed in ``views/fast/`` (section 11). The
files are listed in the following table.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``srspm.lef``              Abstract: outline, signal pins, supply pins on
                           M9 and obstructions
``srspm_ss.lib``           Timing model at SS (0.63 V, 100 C)
``srspm_ff.lib``           Timing model at FF (0.77 V, 0 C)
``srspm.v``                Final netlist, with the scan chains stitched
``srspm.spef``             Parasitics extracted from the routed layout
``srspm.gds``              Layout
``srspm_func.sdc``         Constraints of the functional mode
``srspm_shift.sdc``        Constraints of the scan shift mode
``srspm_views.sdc``        Functional constraints without the driving
                           cell, from which the models are written
``srspm_pass_pins.txt``    Pass-through pin order (section 6)
``reports/``               Read-back check of the views against the final
                           layout, and the clock insertion table
=========================  ==================================================

2.2 How the Views Are Made
--------------------------

Each timing model is written in a session that holds only its own corner's
libraries, because with both corners loaded the fast model takes the slow
corner's clock-to-output. The models are written from a copy of
``srspm_func.sdc`` without its ``set_driving_cell`` line, which make
derives at build time, so that no assumed driver is built into the arcs.
The SoC's own drivers are then timed against the models' input tables. The
kit has one set of extraction rules, so one SPEF serves both corners.

The read-back check loads the abstract with the technology LEF and both
models into OpenROAD. It requires the supply pins VDD and VSS on M9 alone,
obstructions on M1 to M8 and none on M9, the same signal pins in the
abstract and in both models, and a smaller clock-to-output at FF than at
SS. Every pin of the abstract must match the final DEF in name, direction,
side, layer and shape (within 1 nm), and the pass-through pin order file
must follow the DEF row by row (section 6). Before the abstract is written,
every M9 shape of the grid is checked to lie inside a supply pin of its own
net.

The models are then compared with the routed design timed flat, with its
SPEF and the same constraints, in a session of one corner each. Seven arcs
at each corner (clock to m_axis_tvalid, early and late, clock to the worst
pt_out_data bit, s_axis_tdata setup and hold, pt_in_data setup, and
clk_ring to ring_out_valid) and the clock insertion of every register and
SRAM clock pin must agree within 2 ps. The largest difference in run r13
was 0.5 ps, and for the ECO's views of release 2.0 (run r21) 0.45 ps, from
table interpolation. ``make views`` fails if any of these
checks fails.

Note that the setup and hold arcs of the models carry the 5% derates of
the constraints, while the clock-to-output arcs and the clock tree paths
do not. The SoC applies its own on-chip variation derate to those (about
5%, or 26 ps at SS on m_axis_tvalid).

3 Outline and Pins
==================

The macro is a 271.08 x 135.54 um rectangle with its long side east-west.
It is placed R0 only, because the edges of this section and the pin order
of section 6 hold in that orientation. The macro's signals use M1 to M7,
and M8 and M9 carry its power grid. The abstract obstructs M1 to M8 over
the whole outline, so the SoC routes no signal over the macro. On M9 the
macro has no metal but its supply straps, so the abstract gives them as the
supply pins and obstructs nothing else there (section 4.1).

The signal pins are grouped as in the following table, with the edge, the
layer and the clock of each group. The exact positions are those of the
abstract, which the read-back check compares with the final layout.

===========================================  =====  =====  ==========
Pins                                         Edge   Layer  Clock
===========================================  =====  =====  ==========
pt_in_valid, pt_in_data[511:0]               West   M6     clk_core
pt_out_valid, pt_out_data[511:0]             East   M6     clk_core
s_axis_tdata, tuser, tlast, tvalid, tready   North  M5     clk_core
m_axis_tdata, tlast, tvalid, tready          South  M5     clk_core
ring_in_data, ring_in_valid, ring_node_id    South  M5     clk_ring
ring_out_data, ring_out_valid                South  M5     clk_ring
scan_en, scan_in, scan_out                   South  M5     both
clk_core, rst_core_n                         South  M5     clk_core
clk_ring, rst_ring_n                         South  M5     clk_ring
===========================================  =====  =====  ==========

The abstract holds 1,206 signal pins and the two supply pins.

4 Power
=======

4.1 Supply Pins
---------------

The macro has one supply, VDD, and one ground, VSS. Both are brought out as
vertical M9 straps over the full height of the core, as given in the
following table.

==============  ==========================================================
Item            Value
==============  ==========================================================
Straps          25 for VSS and 25 for VDD, 0.48 um wide
VSS straps      x = 7.32 + 10.8 k um (left edge), k = 0 to 24
VDD straps      x = 8.12 + 10.8 k um (left edge), k = 0 to 24
Extent          y = 2.151 to 133.389 um
==============  ==========================================================

The SoC grid must connect to every strap of both nets, either with M9
straps of its own on the same tracks and nets, or from above. Between the
straps M9 is free for the SoC. The macro's M9 straps reach its M1 and M2
rails through M8, M7, M6 and M5, and its SRAMs through M5 straps over their
supply pins.

4.2 Static IR Drop
------------------

The static drop is limited to 3% of the supply on each rail, from the SoC's
supply to the cells inside the macro. The macro's drop from its M9 pins to
its cells and the SoC grid's drop to those pins add, so the two share that
limit, and the SoC grid may use only what the macro leaves. The sign-off
command measured the macro's own drop at 1.32% (9.2 mV) on VDD and 1.21%
on VSS, with the supply fed at its 25 M9 pin shapes per net (run r21, as
r20), so the SoC grid may drop at most 1.68% on VDD and 1.79% on VSS up to
those pins. The worst VDD drop lies at a clock tree buffer at the foot of
the macro band (clkbuf_1_0__f_clk_core, at 75.3 um, 73.2 um). In release
1.3 (run r13) the macro's drop was 1.94% on VDD and 1.26% on VSS.

The power behind that drop is 95.3 mW at the typical corner on the
sustained workload, of which 69.2 mW is in the SRAMs (their Liberty power
and the specification's 2 mW and 1 mW per macro at full activity). It is an
estimate, because the SRAM views are typical-only and glitch power is left
out.

5 Clocks and Port Timing
========================

5.1 Clocks
----------

The macro has two clocks with no relation in phase or frequency, as given
in the following table. In scan shift both run at 100 MHz.

==========  ==========  ====================  =================================
Clock       Period      Uncertainty           Serves
==========  ==========  ====================  =================================
clk_core    709.2 ps    21.3 ps setup, 8 ps   Datapath, SRAMs, s_axis, m_axis,
                        hold                  pass-through
clk_ring    10 ns       300 ps setup, 8 ps    Ring node and registers
                        hold
==========  ==========  ====================  =================================

Each clock has its own tree inside the macro, which the timing models
carry as clock tree paths. The SoC balances its own registers against the
macro's clock pins with the insertion delays in the following table. They
are the earliest and latest arrivals of a rising edge with zero slew at the
pin, over the macro's registers and SRAM clock pins, without the 5% derates
of the constraints.

==========  ==============  ==============
Clock       SS (ps)         FF (ps)
==========  ==============  ==============
clk_core    257.2 to 335.8  156.5 to 218.6
clk_ring    86.9 to 96.3    52.9 to 58.9
==========  ==============  ==============

The SRAM clock pins lie within these ranges (271.7 to 327.2 ps at SS,
169.3 to 205.8 ps at FF). The figures are those of the ECO's layout of run
r21 (release 3.0), from the clock insertion table of its views.

5.2 Port Budgets
----------------

Every input goes to a register and every output comes from a register. The
budgets of the macro's constraints are the SoC's share of each path. They
are counted from the mean clock arrival at the macro's registers, and are
given in the following table.

=================================  ==========  =================  ==========
Ports                              Clock       SoC share (max)    Min
=================================  ==========  =================  ==========
s_axis\_ in and s_axis_tready      clk_core    280 ps             0 ps
m_axis\_ out and m_axis_tready     clk_core    320 ps             0 ps
pt_in\_ and pt_out\_               clk_core    390 ps             0 ps
ring\_                             clk_ring    4 ns               0 ps
scan\_ (shift mode)                both        4 ns               0 ps
=================================  ==========  =================  ==========

The macro's constraints assume that every input is driven by a
BUFx4_ASAP7_75t_R and that every output drives 5 fF, or 10 fF on pt_out\_.
rst_core_n and rst_ring_n are asynchronous, and each enters only its own
reset synchronizer.

5.3 Timing Models
-----------------

The models time every port against its clock pin, with the macro's clock
tree inside the arc. The arcs in the following table are those of the
release 2.0 and 3.0 models (run r21) as the read-back check of the ECO's
views reported them at the pins, with the loads of the constraints. They are the
worst bit of each bus. A negative setup time means that data may arrive
after the edge at the clock pin.

========================================  ========  ========
Arc (ps)                                  SS        FF
========================================  ========  ========
clk_core to m_axis_tvalid                 502.7     283.5
clk_core to pt_out_data                   466.8     272.1
s_axis_tdata setup                        -82.5     -95.4
s_axis_tdata hold                         198.9     156.7
pt_in_data setup                          -82.1     -85.7
clk_ring to ring_out_valid                267.6     135.4
========================================  ========  ========

The hold times are large because the input registers are clocked late by
the macro's tree. The SoC meets them by balancing its own registers to the
insertion delays of section 5.1, so that its data leaves after the macro's
registers have sampled.

6 Pass-through
==============

The pass-through is a delay of exactly two clk_core cycles from pt_in to
pt_out, through two register stages without reset. A beat on pt_in in
cycle c appears on pt_out in cycle c + 2, through either reset of the
macro. After power-up pt_out_valid is unknown until pt_in_valid has been
known for two edges, so the SoC must hold pt_in_valid low during its own
reset. In shift mode the stages are part of the scan chains, and the bus
does not pass data.

The pins lie in the same order from south to north on both edges, each
input exactly opposite its output on M6, at a pitch of 0.128 um. The order
is pt_in_valid, pt_in_data[0], pt_in_data[1] and so on up to
pt_in_data[511] on the west edge, and the same with pt_out on the east
edge. ``srspm_pass_pins.txt`` gives every pin's name, edge, layer and
centre, from south to north. The neighbouring blocks must place their pins
in the same order, so that the bus runs straight and each neighbour's wire
stays within its 390 ps budget.

7 Register Ring Node ID
=======================

Each instance answers only the ring frames whose node ID equals its
ring_node_id strap, as specified in srspm: Interface, section 4. The strap must be tied to a constant at integration, and the
two instances must get different values. The value must be stable before
rst_ring_n rises and must not change while it is high. Frames for any
other node ID pass through unchanged, with one clk_ring cycle of latency.

8 Resets at Power-up
====================

Both reset ports are active low and asynchronous at the pins. Each is
synchronized in its own domain by three register stages, and a clock must
run for at least five rising edges while its reset is low. At power-up the
SoC must therefore hold rst_core_n and rst_ring_n low together from the
moment the supply is stable, start both clocks, and release each reset
only after its own clock has run at least five rising edges with that
reset low. The two resets may be released in either order.

After the core reset is released, s_axis_tready stays low until the first
configuration set has arrived from the ring, so no element is taken before
the ring is out of reset. Every register that has no reset, such as the
pass-through and the ring forwarding path, runs from the first clock edge.
A reset of either domain alone later on is specified in srspm: SRS
Positioning Measurement Unit, section 7.3. In scan shift both resets are held high.

9 Known Limitations
===================

The views have the following limitations.

- The SRAM macros of the kit have a typical view only, which both corners
  use with a 10% derate. Every figure of a path that starts or ends at an
  SRAM is therefore an estimate. The port arcs of section 5.3 pass through
  no SRAM.
- The SRAMs in the GDS are their LEF views, because the kit has no layout
  for them. The layout is complete only once the SoC merges real SRAM
  layouts.
- The timing models cover the functional mode only. Scan shift is timed
  with the netlist, the SPEF and ``srspm_shift.sdc``.
- The models leave out exceptions that name a -through or -to point. In
  the functional mode this drops the one-period bound to scan_out, so the
  models time scan_out more tightly than the macro's constraints do.
- The power figures of section 4 are estimates, because the SRAMs have
  typical-only views.
- The views are written from the released routed layout and are rebuilt
  by ``make views`` whenever the layout changes.

10 Release 2.0
==============

Release 2.0 adds one status bit. CFG_STATUS[1] (unmapped access) is set
when the node answers a read or write frame to an address outside the
register map, and cleared by a ring reset and by an answered read of
CFG_STATUS, which returns the bit from before the clear. Such a frame is
still acknowledged, its write ignored and its read 0, and a core reset
leaves the bit alone (srspm: Interface, section 4.6). A ring master that
reads CFG_STATUS only for bit 0 needs no change, and one that used to
poll CFG_STATUS for 0x0001 must now mask bit 1.

The change is made on spare cells in the metal layers alone, so the base
layers, the clock tree, the outline and the pins are those of the base
layout, and the release's timing models are written from the ECO's
layout. The base layout carries 54 groups of spare cells (srspm:
SRS Positioning Measurement Unit, section 9.6) for later changes of the
same kind.

11 The 1.6 GHz Grade
====================

11.1 Drop-in
------------

The 1.6 GHz grade (srspm_fast) is a second layout of release 2.0's
function, the RTL with the change of CFG_STATUS[1] synthesized, for a
clk_core period of 625 ps. Its outline, signal pins, pin order, supply
pins and power grid are those of the 1.41 GHz macro, and its sign-off run
compares pins, pin order and outline with the 1.41 GHz base's final
layout and found no change (run r28). It therefore takes the same place
in the SoC and connects in the same way: sections 3, 4.1, 5.2, 6, 7 and 8
hold for both grades. Its abstract differs from that of the 1.41 GHz
grade only in obstructions on the SLVT implant layers over the whole
outline, because the grade uses SLVT cells. Its module name is
``srspm`` in both grades, so an SoC netlist takes one grade or the other.

11.2 Views
----------

The grade's views are built by ``make fast-views`` from its final layout
into ``build/fast/views/`` with the files of section 2.1, and its
abstract and both timing models are committed in ``views/fast/``. The
grade's sign-off run holds the committed files equal to the ones just
built. Its hand-off constraints, ``build/fast/views/srspm_func.sdc``,
carry the period of 625 ps as their default; the constraints in the
repository take the period from the variable ``CORE_PERIOD_PS`` in ps
(709.2 when unset) and derive the setup uncertainty as 3% of it, 18.8 ps
at 625 ps. The views of the two grades are not interchangeable: each
timing model holds its own layout's clock tree and port arcs.

11.3 Clocks and Port Timing
---------------------------

clk_core has a period of 625 ps with 18.8 ps of setup and 8 ps of hold
uncertainty, and clk_ring is as in section 5.1. The port budgets of
section 5.2 are unchanged in ps, so the time left inside the macro is
shorter. The insertion delays of the grade, as in section 5.1 and from
``build/fast/views/reports/clock_insertion.txt`` of run r28, are given in
the following table.

==========  ==============  ==============
Clock       SS (ps)         FF (ps)
==========  ==============  ==============
clk_core    267.2 to 329.5  166.1 to 223.8
clk_ring    80.9 to 88.9    49.6 to 54.6
==========  ==============  ==============

The SRAM clock pins lie within these ranges (269.1 to 308.7 ps at SS,
171.3 to 206.2 ps at FF). The SoC balances its registers against these
figures for this grade, not against those of section 5.1. The arcs of
the grade's models at the pins, as the read-back check reports them, are
given in the following table.

========================================  ========  ========
Arc (ps)                                  SS        FF
========================================  ========  ========
clk_core to m_axis_tvalid                 444.9     254.2
clk_core to pt_out_data                   466.2     293.1
s_axis_tdata setup                        -54.3     -65.1
s_axis_tdata hold                         184.8     137.2
pt_in_data setup                          -127.4    -97.5
clk_ring to ring_out_valid                286.8     144.5
========================================  ========  ========

11.4 Power
----------

At the typical corner on the sustained workload the grade takes 107.2 mW
(95.8 mW for the 1.41 GHz grade), of which 1.897 mW is leakage (1.715 mW),
as the sign-off command measured in run r28. The figure is an estimate,
as in section 4.2. The macro's own static drop was 1.13% (7.9 mV) on VDD
and 1.40% (9.8 mV) on VSS, fed at its M9 supply pins, so the SoC grid may
drop at most 1.87% on VDD and 1.60% on VSS up to those pins for this
grade. The SoC's supply plan must take the larger of the two grades'
figures where both may be fitted.

12 Release 4.0
==============

12.1 Drop-in
------------

Release 4.0 replaces release 3.0 in both grades without a change at the
SoC. The base's signal pins are copied, shape and place, from release
3.0's abstract (``views/srspm.lef`` at tag v3.0, commit e9a5298), and the
grade copies the base's pins as before, so the outline, the pins, their
order and the supply pins of sections 3, 4.1 and 6 hold for both grades.
Sections 7 and 8 are unchanged. The interface, the register map and
every cycle count are those of release 3.0, and the sustained workload
gives 39,975 cycles between reports.

CFG_STATUS[1] behaves as in section 10, but it is now part of the RTL of
both grades and is no longer made on spare cells. The base still carries
its spare cells for later changes.

12.2 Views
----------

Each grade's views are written from its own final layout, the base's by
``make views`` and committed in ``views/``, the grade's by ``make
fast-views`` and committed in ``views/fast/``. These are new layouts,
with clock trees of their own, so the insertion delays, port arcs and
static drop of release 4.0 differ from the release 3.0 figures of
sections 4.2, 5.1, 5.3, 11.3 and 11.4. The SoC balances its registers
against the clock insertion table of the views of the grade that it
fits. Release 4.0 is not signed off yet (runs r30 to r33), so the views
in ``views/`` and ``views/fast/`` are still those of release 3.0.

The 1.6 GHz grade is not signed off at release 4.0. Its east
pass-through output registers are clocked up to 39.2 ps after the flop
mean at SS, and pt_out_data misses setup by 18.3 ps at SS in the layout's
own timing.
The grade's timing model carries that lateness in its clock to
pt_out_data arc.

12.3 SRAM Clock Gating
----------------------

Each SRAM wrapper clocks its macro through a clock gate of its own,
enabled by the same cycle's access, so a macro sees a rising edge only in
a cycle that reads or writes it. The read latency of two cycles and the
read data are unchanged (srspm: SRS Positioning Measurement Unit,
section 6). The gates are closed throughout scan shift, so the SRAMs are
never clocked in shift, and in capture they follow the access as in
function.

The power at the workload, estimated on the routed layouts of run r30 at
TT with the SRAMs' Liberty power alone, is given in the following table
against release 3.0 by the same method.

=====================================  ==========  ==========
Item (mW, TT, workload)                srspm       srspm_fast
=====================================  ==========  ==========
Release 4.0, all groups                37.2        42.4
Release 4.0, SRAMs                     10.6        11.87
Release 3.0, all groups                78.0        89.4
=====================================  ==========  ==========

The sign-off command adds 18 mW to these for the SRAMs at full activity,
and measured release 3.0 at 95.8 mW (1.41 GHz) and 107.2 mW (1.6 GHz).
The sign-off command's power check on the layouts of run r32 gave 56.0 mW
at 1.41 GHz and 60.5 mW at 1.6 GHz, against goals of 72 and 80 mW. The saving rests on the kit's SRAM model, which
charges its clock energy on every edge. A compiled SRAM's idle edge costs
less than an access, so the SoC must expect a smaller saving with
production memories. The figures are estimates, as in section 4.2.
