.. ===========================================================================
.. r30_gated_first_layouts.rst  First layouts of the gated SRAM clocks
.. ===========================================================================

=====================================================================
r30: First Layouts of Release 4.0
=====================================================================

1 Runs
======

Both grades were laid out from the merged RTL with one clock gate per SRAM
(``make THREADS=8 gds`` and ``make THREADS=8 fast``), in two rounds. The
flow's routed timing, one corner a session on extracted parasitics, gave
the figures in the following table, in ps.

=========================================  ==========  ==========  ==========  ==========
Round                                      Base setup  Base hold   Grade setup Grade hold
=========================================  ==========  ==========  ==========  ==========
1: synthesized ICGx1 swapped for ICGx2 at  -26.1       +8.5        -57.3       -28.2
the SRAM pin, flavour of the other gates
2: LVT ICGx8DC at the SRAM pin, routing    +9.4        +8.0        -5.9        -14.3
ECO setup moves in the base, ICGx5 west
gate in the grade
=========================================  ==========  ==========  ==========  ==========

2 Round 1
=========

``make clock-insertion`` on the base at SS put the 13 SRAM clock pins
16.9 to 86.8 ps after the mean of the flops (320.1 ps), and the SRAM gates'
clock pins 229 to 291 ps. The ICGx2 in RVT took 110 ps and more into the
25 fF pin, where the former LVT BUFx8 took about 55 ps, so the SRAMs lost
the lead that section 10.3 of the specification plans. The base's worst
setup path ran inside the power accumulation (u_pacc.re_high_high[1][3]
to u_pacc.power[1][21], -26.1 ps), with 44 ps of skew inside its own gated
tree, and the clock tree stage had left it at +12.1 ps.

The grade failed on its port registers. The west pass-through stage's
ICGx1 drove the wire to its tree's first buffer with a 172.5 ps slew, so
its 512 data flops were clocked up to 144.8 ps after the mean at SS, and
their inputs took up to ten hold buffers each, which then missed setup.
The s_axis port registers were 83 to 92 ps late after routing, and their
inputs missed hold by 28.2 ps at FF.

3 Round 2
=========

The macro gate became ICGx8DC_ASAP7_75t_L in both grades (35 ps at SS into
23 fF in the kit's tables), and the routing ECO stage of the base repairs
setup by threshold swaps and sizing, as the grade's did since run r24. The
base then met the flow's targets: +9.4 ps of setup and +8.0 ps of hold,
and every gate enable had at least +129.8 ps at SS and +88.5 ps of hold at
FF (u_ant_mem3 and u_bank_b2). The SRAM inputs had at least +50.3 ps of
setup at SS and +21.2 ps of hold at FF, and the read data registers
+340.2 ps of setup.

The grade's west gate was upsized to ICGx5 in SLVT, whose enable setup is
that of ICGx1. The stage's flops stayed late (40.2 ps after the mean after
the clock tree stage's repairs, 9.7 ps before them), and the west data
inputs missed both setup (-5.9 ps) and hold (-14.3 ps at FF), with seven
LVT hold buffers on the worst input and a 63 ps slew at its flop's clock
pin.

4 Pins
======

The abstract of round 2's base, compared by its PIN sections with release
3.0's committed ``views/srspm.lef``, had the same 1,208 pins, but 163 of
them at other places: the pin placer places every pin but the
pass-through's from the netlist, and the netlist had changed. Such a
layout is no drop-in for release 3.0. The base now copies those pins from
release 3.0's abstract (``flow/release3_pins.def``, written by
``scripts/lef_pins.py``), and the grade copies the base's as before. Both
were laid out again on them (run r31).

5 Not Run
=========

No sign-off run judged these layouts. The round 1 DEFs were not kept.
