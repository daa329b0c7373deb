.. ===========================================================================
.. design_review.rst  Review findings of the srspm plan and their fixes
.. ===========================================================================

======================
srspm: Design Review
======================

1 First Review
==============

The architecture plan was reviewed against the statement of work before any
design work, by readers who had no part in it and who were given only the
requirements and the plan. Each reader worked concrete cases through the
plan in one area (normal operation, limits, errors and mode changes, and
the budgets) and reported only faults that could be shown with a failing
case. The plan was then fixed. The serious findings, their fixes and the
runs that cover them are listed in the following table. The bench runs
(test=NAME) are those of the top-level testbench, and the gate simulations
from random starts and from all ones are run by the sign-off command. The
Run column names the last whole sign-off run in which the tests and checks
of the row ran and passed. In r22 they ran in both configurations, the
ECO's with test=unmapped, which runs the ring test first, in place of
test=ring. A run named in the Covered by column is the one
that decided the fix, unless the cell says that the run last made a report.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-01  | With synchronous resets behind clock | serious  | Every clock gate is forced open      | Gate simulation from       | r22   |
|        | gates, a gated flop sees no reset    |          | while its domain reset is asserted   | random starts and all ones |       |
|        | edge while its unit is idle. From an |          | (srspm: SRS Positioning Measurement  | (sign-off), the four-state |       |
|        | all-ones start the CORDIC result     |          | Unit, section 8).                    | simulation after reset,    |       |
|        | flop stays 1 and a report goes out   |          |                                      | the scan shift simulation  |       |
|        | that no symbol produced, and from X  |          |                                      | followed by a reset        |       |
|        | m_axis_tvalid stays X.               |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-02  | A core reset cleared the             | serious  | The pass-through stages and the ring | test=passthrough,          | r22   |
|        | pass-through valid stages, so beats  |          | forwarding path have no reset.       | test=ring_reset            |       |
|        | offered during the reset were lost.  |          | Frames for this node pass unanswered |                            |       |
|        | A ring reset dropped frames for      |          | while it is in reset.                |                            |       |
|        | other nodes in the same way.         |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-03  | s_axis_tready cleared one cycle      | serious  | Handshake registers are blocked one  | test=core_reset with the   | r22   |
|        | after the logic behind it entered    |          | edge ahead of the logic and released | handshake monitor and a    |       |
|        | reset, so beats were accepted and    |          | with it (srspm: SRS Positioning      | transfer in the first      |       |
|        | thrown away. A two-beat report cut   |          | Measurement Unit, section 7.2). The  | allowed cycle              |       |
|        | by a core reset was spliced into the |          | report is one beat.                  |                            |       |
|        | next one.                            |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-04  | A lane count chosen only by cell     | serious  | LANES is set within 4 to 8. If the   | test=workload (FIGURE      | r22   |
|        | count could fall to 3 (about 50,900  |          | count is still off, the planned size | measurement_cycles),       |       |
|        | cycles, over the 47,000 limit) or    |          | is corrected and no logic is added   | schedule table of the      |       |
|        | rise to 8 only to reach a size.      |          | or removed.                          | srspm: SRS Positioning     |       |
|        |                                      |          |                                      | Measurement Unit, section  |       |
|        |                                      |          |                                      | 5.2                        |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-05  | With the macros flush north, the 44  | serious  | Lanes 0 to 3 sit in 34 um channels   | Trial global placement     | r22   |
|        | um south band had to hold 57,000     |          | between the antenna buffers, and     | with density per region    |       |
|        | cells at 93% density while the macro |          | every region is planned at 65% at    | (r02), the early sign-off  |       |
|        | band was 18% full.                   |          | most (srspm: SRS Positioning         | run on the placed design,  |       |
|        |                                      |          | Measurement Unit, section 9.2).      | the own region density     |       |
|        |                                      |          |                                      | check                      |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-06  | Only M6 runs east-west over the      | serious  | Repair buffers each stage 1 bit. The | Corridor check             | r22   |
|        | macros (513 of 1,312 tracks), and a  |          | grid's M6 straps cross the corridor  | (scripts/corridor_use.py), |       |
|        | scan flop driving 240 um of M6 (42   |          | (17.6% of it), since the IR limit    | sign-off electrical and    |       |
|        | fF) has about 500 ps of slew against |          | needs them. The pass-through is      | slack checks, and the bus  |       |
|        | the 320 ps limit.                    |          | routed first (r07), and the rest     | report at SS, TT and FF,   |       |
|        |                                      |          | around its corridor with the bus     | last made in r13           |       |
|        |                                      |          | held and every free track shut       |                            |       |
|        |                                      |          | (r11), so no other net is left on    |                            |       |
|        |                                      |          | the corridor.                        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-07  | With m_axis_tready registered behind | serious  | m_axis_tready drives the hold enable | test=backpressure with     | r22   |
|        | its pin, a tready pattern of 0, 1, 1 |          | of the report register directly (368 | random tready and          |       |
|        | sent a beat twice and 1, 0 dropped   |          | ps are available).                   | stability assertions       |       |
|        | one.                                 |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-08  | Two instances share one ring, and a  | serious  | A 4-bit strap (ring_node_id) sets    | test=ring, with frames for | r22   |
|        | fixed node address made both answer  |          | the node address.                    | other node IDs             |       |
|        | every access.                        |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-09  | Power accumulation of antenna a      | serious  | The pass that writes set B waits     | Set B lifetime assertion   | r22   |
|        | reads set B for 512 cycles, while    |          | until power accumulation releases    | in the RTL, test=workload  |       |
|        | the second pass of antenna a + 1     |          | it. Antenna 0 writes its powers      | on back-to-back symbols    |       |
|        | overwrote set B after about 276      |          | without reading.                     | and the planted fault      |       |
|        | cycles, so about 220 bins were lost. |          |                                      | rtl_set_b_no_wait          |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-10  | Antenna buffer words 204 to 255 were | serious  | The first pass substitutes zeros for | Gate simulation from       | r22   |
|        | assumed to hold zeros, but nothing   |          | elements 816 to 1,023 and never      | random starts and all      |       |
|        | wrote them, so power-up contents     |          | reads those words.                   | ones, whose memories start |       |
|        | entered every bin of the first pass. |          |                                      | filled                     |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-11  | Configuration spread over several    | serious  | A commit register applies a set of   | test=cfgchange, test=ring  | r22   |
|        | ring registers could tear across a   |          | writes together, the core captures   |                            |       |
|        | measurement start, and a status read |          | the set at the start element, and    |                            |       |
|        | over several accesses could mix two  |          | status crosses as one set with a     |                            |       |
|        | measurements.                        |          | sequence number.                     |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-12  | Neighbouring fine delays differ by   | serious  | Lane and combined powers are exact   | test=scale at full-scale   | r22   |
|        | about 3% in power near the peak, and |          | up to the comparison, and the CORDIC | and weak amplitudes        |       |
|        | a fixed rounding of the 40-bit sums  |          | input is normalized by one shift     |                            |       |
|        | either saturated strong peaks or     |          | common to the four antennas.         |                            |       |
|        | kept too few bits of weak ones. The  |          |                                      |                            |       |
|        | CORDIC input had no format.          |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-13  | The threshold is relative to the     | serious  | None to the detector, which the      | test=truth inside the      | r22,  |
|        | noise floor alone, so at high        |          | statement of work defines. The       | stated range,              | r39   |
|        | signal-to-noise ratio the earliest   |          | specification states, from model     | test=nodetect, test=edges  |       |
|        | crossing can be a sidelobe (about    |          | sweeps, the range in which the delay |                            |       |
|        | -28 dB, 10 bins away) ahead of the   |          | is within one bin, and the share of  |                            |       |
|        | peak. The model shares the fault, so |          | channels that still miss at its ends |                            |       |
|        | bit-exact checks cannot see it.      |          | (section 12).                        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+

The minor findings are listed in the following table.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-M1  | SRAM clock to output was given as    | minor    | Both 218 ps and 240 ps with the 10%  | Sign-off timing at SS      | r22   |
|        | 218 ps, the typical-only figure,     |          | derate are used (srspm: SRS          |                            |       |
|        | without its derate.                  |          | Positioning Measurement Unit,        |                            |       |
|        |                                      |          | section 10.3).                       |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-M2  | The 50 ps SRAM hold on 1,026 input   | minor    | The SRAM clock pins are planned to   | Clock tree run (r08),      | r22   |
|        | pins costs about five buffers a pin  |          | arrive early by what the read path   | sign-off hold at FF        |       |
|        | with the SRAM clock arriving with    |          | can spare.                           |                            |       |
|        | its registers.                       |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-M3  | Units share SRAMs, so a unit enable  | minor    | Each SRAM read register is gated by  | Gate simulation,           | r22   |
|        | cannot gate an SRAM read register,   |          | its own accesses, and the            | test=passthrough           |       |
|        | and a gated pass-through valid would |          | pass-through valid flops are never   |                            |       |
|        | freeze the bus.                      |          | gated.                               |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-M4  | In the last round at 6 lanes, lanes  | minor    | Lanes past delay 31 are disabled and | test=workload, bit-exact   | r22   |
|        | past delay 31 would enter the best   |          | excluded.                            |                            |       |
|        | search.                              |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-M5  | "512-bit data-plus-valid" could be   | minor    | The bus is 512 data bits and a       | test=passthrough           | r22   |
|        | read as 511 data bits and a valid.   |          | valid, 513 pins on each side.        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-M6  | With the power profile at the east   | minor    | The power profile sits beside the    | Trial global placement     | r22   |
|        | end, its read-modify-write data      |          | transform banks and power            | (r02)                      |       |
|        | crossed the die.                     |          | accumulation.                        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+

2 Second Review
===============

The decisions taken after the plan (the reset synchronizer, the
configuration crossing, the input framing and the status snapshot) were
reviewed in the same way, because they change the architecture. The six
cases found and their outcomes are listed in the following table. Every case
is handled by the specification as it now stands.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-14  | The handshake registers were cleared | serious  | Three synchronizer stages, the       | test=core_reset and the    | r22   |
|        | from a synchronizer stage that can   |          | handshake registers from stage 2,    | handshake monitor          |       |
|        | itself be metastable.                |          | the logic from stage 3, and at least |                            |       |
|        |                                      |          | five cycles in reset (srspm: SRS     |                            |       |
|        |                                      |          | Positioning Measurement Unit,        |                            |       |
|        |                                      |          | section 7.2).                        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-15  | A long m_axis stall could lose a     | serious  | The final zoom pass starts only when | test=backpressure, with a  | r22   |
|        | measurement, because the next result |          | the CORDIC is idle and the report    | stall of three measurement |       |
|        | had nowhere to go while the report   |          | register is empty.                   | intervals                  |       |
|        | waited.                              |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-16  | After a reset of one domain, the     | serious  | The ring offers its committed set    | test=core_reset,           | r22   |
|        | core and the ring held different     |          | continuously, and after a core reset | test=ring_reset            |       |
|        | configurations.                      |          | the core takes no input until a set  |                            |       |
|        |                                      |          | has arrived (srspm: Interface,       |                            |       |
|        |                                      |          | section 6.2).                        |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-17  | No rule said how the input finds the | serious  | Framing rules for the start mark,    | test=malformed,            | r22   |
|        | next symbol after a reset or a       |          | the antenna marks and tlast (srspm:  | test=core_reset            |       |
|        | truncated symbol.                    |          | SRS Positioning Measurement Unit,    |                            |       |
|        |                                      |          | section 4).                          |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-18  | The configuration was copied after   | serious  | The set is captured when the start   | test=cfgchange             | r22   |
|        | the first elements had been          |          | element is accepted, before the      |                            |       |
|        | correlated, so the first elements of |          | correlator.                          |                            |       |
|        | a symbol could be correlated with    |          |                                      |                            |       |
|        | the previous set.                    |          |                                      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-19  | A status value wider than 16 bits,   | serious  | A read of RES_SEQ takes a snapshot   | test=ring                  | r22   |
|        | read in several accesses, could mix  |          | of the whole status set (srspm:      |                            |       |
|        | two measurements.                    |          | Interface, section 4.5).             |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+

3 Review of Release 1.3
=======================

The layout, the documents and the repository of release 1.3 were reviewed
before release 2.0. The findings and their outcomes are listed in the
following table. None changes the design's function.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-20  | The README's picture showed the      | minor    | Pictures of the placed cells         | make doc-pictures on the   | r20   |
|        | macros and the supply mesh alone,    |          | coloured by unit, with the spare     | final DEF                  |       |
|        | with no standard cell or wire.       |          | cells marked, and of the wire        |                            |       |
|        |                                      |          | density (srspm: SRS Positioning      |                            |       |
|        |                                      |          | Measurement Unit, section 9.7).      |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-21  | The clock tree's skew was 75.3 ps,   | minor    | Analysis only: the clock insertion   | make clock-insertion       | r20   |
|        | and the lane 1 accumulator path lost |          | at SS by sink group, where the       |                            |       |
|        | 39.2 ps of setup to it.              |          | spread lies and what would reduce it |                            |       |
|        |                                      |          | (run r20, section 5).                |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-22  | Three commits mixed tools/ with      | minor    | tools/ changes are committed on      | the commit history         | n/a   |
|        | other files.                         |          | their own from release 2.0 on.       |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-23  | The ROM test and the cell model      | minor    | Both run in the team's simulator,    | make model (in CI), make   | n/a   |
|        | check ran simulators that tools/     |          | whose command make passes from the   | cell-models                |       |
|        | does not name, outside its step      |          | tools' include, and both are listed  |                            |       |
|        | table.                               |          | in the tools' step table.            |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+

4 Review of Release 2.0
=======================

The layout, the documents and the repository of release 2.0 were reviewed
before the 1.6 GHz grade. The findings and their outcomes are listed in
the following table. None changes the design's function.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-24  | The README's one picture still       | minor    | The README's picture is the placed   | make doc-image on the      | r28   |
|        | showed the SRAMs and the supply mesh |          | cells of the 1.6 GHz grade's routed  | grade's final DEF          |       |
|        | alone.                               |          | layout, coloured by unit.            |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-25  | Hold was thin (+3.4 ps at FF on the  | minor    | The number of hold endpoints under   | the sign-off runs'         | r20,  |
|        | base, +3.6 ps on the ECO), with      |          | 5 ps at FF is given for each grade:  | timing tables at FF        | r21,  |
|        | pass-through inputs below the        |          | 94 on the base, 73 on the ECO, 2 on  |                            | r28   |
|        | routing ECO stage's 5 ps margin.     |          | the 1.6 GHz grade, whose hold margin |                            |       |
|        |                                      |          | was planned from its start (srspm:   |                            |       |
|        |                                      |          | SRS Positioning Measurement Unit,    |                            |       |
|        |                                      |          | sections 13.8 and 13.9).             |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-26  | The placer spread the lanes into the | minor    | No fence: at 625 ps neither the      | scripts/region_density.py  | r28   |
|        | south band against the region table. |          | accumulator loop (+44.9 ps) nor the  | --unit, the sign-off run's |       |
|        |                                      |          | antenna buffer reads into the lane   | setup table at SS          |       |
|        |                                      |          | select (+83.1 ps) bind, and where    |                            |       |
|        |                                      |          | the lanes land is given (srspm: SRS  |                            |       |
|        |                                      |          | Positioning Measurement Unit,        |                            |       |
|        |                                      |          | sections 9.2 and 13.9).              |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+

5 Review of Release 4.0
=======================

The SRAM macro clock gates of release 4.0 (srspm: SRS Positioning
Measurement Unit, sections 6, 8, 10.4 and 11.1) were reviewed before their
first layout. Each case was worked through the RTL, the specification and
the rules of the sign-off command, and a simulation or a proof was run
where one could decide it. The cases and their outcomes are listed in the
following table. A severity of none marks a case that the design handles.
No sign-off run has taken the gated RTL yet, so the Run column reads none.

The review checks named in the table were run once on this RTL and are not
kept in the repository. They are a four-state run of the twelve bench runs
with a monitor on the 13 macro clocks, a testbench of each wrapper with the
kit's clock gate model (resets, idle stretches, scan shift and capture, and
glitches on ce), and the netlist of one wrapper in the timer and in the
equivalence checker. The twelve bench runs also passed in two states.

+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| ID     | Failing case                         | Severity | Fix, or reason for none              | Covered by                 | Run   |
+========+======================================+==========+======================================+============================+=======+
| DR-27  | An SRAM access in the first cycle    | none     | Holds. The gate's enable is the same | Review check of each       | none  |
|        | after a reset of the core, after a   |          | cycle's ce_in, which no reset        | wrapper (write and read at |       |
|        | reset of the ring and after the      |          | touches, and its latch is open in    | the first edge after rst   |       |
|        | power-up reset.                      |          | the low phase before the edge, so    | falls), test=core_reset    |       |
|        |                                      |          | the first access after rst falls     | and test=ring_reset in     |       |
|        |                                      |          | gets its edge and its read data two  | four states                |       |
|        |                                      |          | cycles later. A ring reset does not  |                            |       |
|        |                                      |          | reach the wrappers. At the top level |                            |       |
|        |                                      |          | the first access came 18 cycles      |                            |       |
|        |                                      |          | after E2 of a core reset, because no |                            |       |
|        |                                      |          | unit requests an SRAM earlier.       |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-28  | A read after a long idle stretch, as | none     | Holds. The read register takes       | test=backpressure (stall   | none  |
|        | when a stalled report holds back the |          | rd_out only at the edge after the    | of 119,877 cycles), review |       |
|        | final pass, so that the macro sees   |          | access that produced it, and the     | check of each wrapper      |       |
|        | no clock edge for thousands of       |          | kit's Liberty gives the macro a      | (read after 5,000 idle     |       |
|        | cycles.                              |          | minimum clock period (157 ps) but no | cycles)                    |       |
|        |                                      |          | maximum, so the array keeps its      |                            |       |
|        |                                      |          | words without edges. In              |                            |       |
|        |                                      |          | test=backpressure the antenna        |                            |       |
|        |                                      |          | buffers saw no edge for 41,034 to    |                            |       |
|        |                                      |          | 43,482 cycles before the final pass  |                            |       |
|        |                                      |          | read all four, and every report      |                            |       |
|        |                                      |          | matched.                             |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-29  | Scan shift with random state on      | none     | Holds. ce_in is ce and not scan_en,  | Review check of each       | none  |
|        | every ce, then capture, with the     |          | so the latch takes 0 in every low    | wrapper (200 shift cycles  |       |
|        | test input of the macro gate tied    |          | phase of shift and the macro sees no | without an edge, a capture |       |
|        | low.                                 |          | edge. When scan_en falls, also       | write read back), the scan |       |
|        |                                      |          | inside a high phase, the latch takes | windows of                 |       |
|        |                                      |          | ce in the next low phase, so the     | tb/unit/sram_tb.sv. Not    |       |
|        |                                      |          | capture edge is whole and reaches    | covered at the top level,  |       |
|        |                                      |          | the macro only when ce is high.      | where a capture test that  |       |
|        |                                      |          |                                      | counts macro edges would   |       |
|        |                                      |          |                                      | cover it.                  |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-30  | Unknown ce before the first reset    | none     | Holds. The macro clock is unknown    | Review check: the twelve   | none  |
|        | reaches the gate latch, which is     |          | only while ce is. Every ce comes     | bench runs in four states  |       |
|        | itself unknown until the first low   |          | from a flop that rst clears, so ce   | with a monitor on the 13   |       |
|        | phase after power-up.                |          | is 0 from the first edge with rst    | macro clocks (last unknown |       |
|        |                                      |          | high and the macro clock is known    | value in cycle 4, rst high |       |
|        |                                      |          | from the next low phase. An unknown  | from cycle 3). The netlist |       |
|        |                                      |          | access before reset can spoil the    | xprop check does not watch |       |
|        |                                      |          | array, which does no harm because no | the macro clock pins, and  |       |
|        |                                      |          | word is read before it is written    | listing them there would   |       |
|        |                                      |          | (DR-10).                             | cover the netlist.         |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-31  | Back-to-back symbols, and the final  | none     | Holds. Each buffer has a gate on its | test=workload (three       | none  |
|        | pass reading all four antenna        |          | own ce, and the final pass raises    | symbols back to back, and  |       |
|        | buffers in one cycle.                |          | all four ce together, so the four    | each report carries the    |       |
|        |                                      |          | macros are clocked in the same       | three phases of its final  |       |
|        |                                      |          | cycle. The read path beside each     | pass), the review check's  |       |
|        |                                      |          | macro and the lane select after it   | edge counts                |       |
|        |                                      |          | are unchanged. The edges per         |                            |       |
|        |                                      |          | instance in the workload were 6,732, |                            |       |
|        |                                      |          | 30,720, 30,720 and 5,680, as section |                            |       |
|        |                                      |          | 11.1 gives.                          |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-32  | Handover of set B from pass 9 of the | none     | Holds. The gate takes the OR of both | test=workload and          | none  |
|        | IFFT to power accumulation, whose    |          | requests and adds no state that      | test=backpressure with the |       |
|        | requests reach each bank through one |          | either unit sees. The assertions of  | assertions on, in two-     |       |
|        | gate.                                |          | srspm and of the sequencer still     | state and four-state runs  |       |
|        |                                      |          | hold one requester per bank and      |                            |       |
|        |                                      |          | cycle and the lifetime of set B.     |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-33  | The enable at 625 ps, where ce_in    | minor    | Holds by estimate. ce_in is one to   | Trial synthesis of this    | none  |
|        | must meet the gate's enable setup at |          | three gates after the request flops, | RTL (logic depth), sign-   |       |
|        | the gate's clock pin, which is ahead |          | and in run r28 it had at least       | off setup at SS on the 13  |       |
|        | of the macro pin by the gate's       |          | +140.0 ps at the SRAM pins           | gate enables (not yet run) |       |
|        | delay.                               |          | (u_bank_b0, from u_pacc). The gate's |                            |       |
|        |                                      |          | clock pin stands where the former    |                            |       |
|        |                                      |          | pin buffer's input stood, up to      |                            |       |
|        |                                      |          | about 65 ps earlier, and its setup   |                            |       |
|        |                                      |          | replaces the pin's 50 ps. The kit's  |                            |       |
|        |                                      |          | tables give the planned              |                            |       |
|        |                                      |          | ICGx8DC_ASAP7_75t_L 67 to 97 ps of   |                            |       |
|        |                                      |          | enable setup at SS, which leaves     |                            |       |
|        |                                      |          | about +28 to +58 ps, less than       |                            |       |
|        |                                      |          | section 10.4 gives. That section is  |                            |       |
|        |                                      |          | to be derived again for the cell     |                            |       |
|        |                                      |          | that the layout places.              |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-34  | A glitch on ce_in in the low phase,  | none     | Holds. The latch follows ce_in only  | Review check of each       | none  |
|        | or in the high phase with the gate   |          | while the clock and therefore the    | wrapper (the three cases,  |       |
|        | open or closed.                      |          | gate output are low, and holds it    | with every macro clock     |       |
|        |                                      |          | through the high phase. A pulse that | pulse a whole high phase)  |       |
|        |                                      |          | settles before the rising edge gives |                            |       |
|        |                                      |          | no edge, and a pulse in the high     |                            |       |
|        |                                      |          | phase neither adds nor cuts a clock  |                            |       |
|        |                                      |          | pulse. The timer checks ce_in        |                            |       |
|        |                                      |          | against the gate's setup and hold.   |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-35  | The read register gate (access_q)    | minor    | Holds in the RTL, but no test can    | Not covered. An assertion  | none  |
|        | loading in a cycle without an        |          | see it fail. access_q samples ce_in  | in each wrapper that the   |       |
|        | access.                              |          | on the free clock, so the read       | read register's clock      |       |
|        |                                      |          | register gate opens in the cycle     | rises only in the cycle    |       |
|        |                                      |          | after every access. The SRAM models  | after an access would      |       |
|        |                                      |          | corrupt rd_out only at an edge       | cover it.                  |       |
|        |                                      |          | without ce_in, which the macro gate  |                            |       |
|        |                                      |          | never gives, so a read register gate |                            |       |
|        |                                      |          | tied open now passes                 |                            |       |
|        |                                      |          | tb/unit/sram_tb.sv, which rejected   |                            |       |
|        |                                      |          | it on the wrappers of release 3.0.   |                            |       |
|        |                                      |          | Such a fault costs clock power only. |                            |       |
|        |                                      |          | The models' comments and the bench's |                            |       |
|        |                                      |          | note on DR-10 are out of date.       |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-36  | Equivalence checking with a clock    | none     | Holds. The gate is an instance of    | make equiv on the trial    | none  |
|        | gate between the clock and a macro   |          | the RTL, so both sides hold it, and  | synthesis (41 s), review   |       |
|        | that is a black box.                 |          | the macro's clock is compared at its | check of one wrapper, the  |       |
|        |                                      |          | pin. A trial synthesis of this RTL   | flow's equivalence in CI   |       |
|        |                                      |          | was proved equal to it with the 13   |                            |       |
|        |                                      |          | macros as boxes. A wrapper netlist   |                            |       |
|        |                                      |          | with the gate cell swapped as the    |                            |       |
|        |                                      |          | clock tree stage does was proved     |                            |       |
|        |                                      |          | equal, and one whose gate took       |                            |       |
|        |                                      |          | access_q as enable was rejected. The |                            |       |
|        |                                      |          | proof holds scan_en at 0 and does    |                            |       |
|        |                                      |          | not look for clock glitches, which   |                            |       |
|        |                                      |          | DR-29 and DR-34 cover.               |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
| DR-37  | The sign-off command's clock checks  | minor    | Shift mode holds. The timer carries  | Reading of the command's   | none  |
|        | on a gated macro clock, that is its  |          | the 0 through the gate, so the       | clocks, electrical and     |       |
|        | slew and its pin held at 0 by the    |          | macro's input pins are not timed in  | constrained checks, one    |       |
|        | closed gate in shift mode.           |          | shift and the read registers' D pins | wrapper's netlist in the   |       |
|        |                                      |          | have no launch clock there, which    | timer in both modes. The   |       |
|        |                                      |          | the command accepts because the      | macro clock slew is not    |       |
|        |                                      |          | functional mode times them. Slew is  | covered.                   |       |
|        |                                      |          | not checked at the macro. The        |                            |       |
|        |                                      |          | command's clock slew bar (60 ps at   |                            |       |
|        |                                      |          | TT) leaves out macro pins, and the   |                            |       |
|        |                                      |          | timer applies the macro's 227 ps     |                            |       |
|        |                                      |          | only to its outputs, so only the     |                            |       |
|        |                                      |          | gate's own 320 ps limit binds. The   |                            |       |
|        |                                      |          | planned gate gives about 43 ps at    |                            |       |
|        |                                      |          | SS, and the built figure is to be    |                            |       |
|        |                                      |          | read at the 13 pins.                 |                            |       |
+--------+--------------------------------------+----------+--------------------------------------+----------------------------+-------+
