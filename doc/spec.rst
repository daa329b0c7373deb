.. ===========================================================================
.. spec.rst  Specification of the SRS positioning measurement unit
.. ===========================================================================

=========================================
srspm: SRS Positioning Measurement Unit
=========================================

1 Design
========

The SRS positioning measurement unit (srspm) takes one uplink sounding
reference symbol received on four antennas and reports its time of arrival
and the phase of each antenna against antenna 0. One measurement covers
4 antennas by 816 comb-4 resource elements at 30 kHz spacing. The unit is a
flat hard macro on ASAP7 that is closed at 1.41 GHz at the slow corner. A
register ring on its own 100 MHz clock configures it and reads its status,
and a 513-bit bus between two neighbouring blocks passes through it with a
fixed latency. The SoC carries two instances, one per 100 MHz carrier.

The main figures are given in the following table.

=====================  ===================================================
Item                   Value
=====================  ===================================================
Top module             ``srspm``
Process and corner     ASAP7, SS 0.63 V 100 C (setup), FF (hold)
clk_core               1.41 GHz, period 709.2 ps
clk_ring               100 MHz, asynchronous to clk_core
Placed cells           about 80,000 planned, 85,182 in run r20 (84,372
                       without the spare cells)
Memories               13 single-port SRAMs
Lane count             ``LANES`` = 4, legal 4 to 8
Measurement interval   47,000 clk_core cycles at most, 39,975 measured
                       (run r13, RTL and routed netlist)
=====================  ===================================================

``LANES`` is a parameter of ``srspm``, set to 4. The first synthesis (run
r01), at the planned 6 lanes, gave 83,088 cells, about 21% over the
estimate below, which would have placed about 96,000 to 100,000 cells. A
lane takes about 5,700 cells, so 4 lanes come nearest 80,000 placed cells
within the legal range of 4 to 8. At 4 lanes synthesis gave 71,183 cells
and placement 75,025 before the clock tree (run r02), and the testbench's
workload measured 39,975 cycles between reports (run r13). The planned
size of 80,000 placed cells therefore stands.

The ports, the report word and the register map are specified in the
interface description (srspm: Interface). Every result of the unit is
bit-exact against the Python model in ``model/srspm_model.py``.

2 Data Flow
===========

A measurement passes through the units of the following table in order.
The measurement sequencer starts each phase and owns every SRAM access
right, so no two units address one SRAM in the same cycle.

=====================  ===================  =====================  =====
Unit                   Module               Instance               Cells
=====================  ===================  =====================  =====
Measurement sequencer  ``meas_ctrl``        ``u_ctrl``             500
Input stream           ``srs_ingest``       ``u_ingest``           1,000
Sequence generator     ``seq_gen``          ``u_seq``              2,500
Correlator             ``correlator``       ``u_corr``             1,500
IFFT                   ``ifft_engine``      ``u_ifft``             12,000
Power accumulation     ``power_accum``      ``u_pacc``             2,500
Detector               ``detector``         ``u_det``              2,500
Zoom control           ``zoom_ctrl``        ``u_zctrl``            4,000
Zoom lane (x LANES)    ``zoom_lane``        ``g_lane[i].u_lane``   5,500
CORDIC                 ``cordic``           ``u_cordic``           2,500
Report                 ``report_out``       ``u_report``           600
Ring node, registers   ``ring_node``,       ``u_ring_node``,       2,000
                       ``ring_regs``        ``u_ring_regs``
Crossings              ``handshake``,       ``u_cfg_xfer``,        300
                       ``reset_sync``       ``u_res_xfer``,
                                            ``u_rst_core``,
                                            ``u_rst_ring``
Pass-through           ``pass_stage`` x 2   ``u_pt_west``,         1,600
                                            ``u_pt_east``
SRAM, gate wrappers    ``sram_256x128``,    ``u_ant_mem0..3``,     2,000
                       ``sram_256x32``,     ``u_pow_mem``,
                       ``clock_gate``       ``u_bank_a0..3``,
                                            ``u_bank_b0..3``
=====================  ===================  =====================  =====

The cell column is the plan's estimate at ``LANES`` = 6. It adds up to about
68,500 synthesized cells, and scan, the clock tree, repair and hold buffers
are expected to add 15 to 20%. The lanes are generated inside ``zoom_ctrl``,
so their full instance name is ``u_zctrl.g_lane[i].u_lane``.

The elements of a symbol arrive antenna by antenna, one per cycle. The
correlator multiplies each element by the conjugate of the configured
sequence and writes it to that antenna's buffer. When an antenna is complete
the IFFT turns it into a delay profile of 1,024 bins, and power accumulation
adds each bin's power into the power profile. After the fourth antenna the
detector finds the earliest bin above its threshold and the peak near it.
The zoom lanes then evaluate 32 fine delays around that peak directly from
the antenna buffers, and the best combined power gives the time of arrival.
A final pass evaluates the four antennas at that delay, and the CORDIC
returns the phase of antennas 1 to 3 against antenna 0.

3 Arithmetic
============

Every quantity in this section is an integer. Shifts of signed values are
arithmetic (``>>>``, rounding towards minus infinity), and the following two
operations are used throughout. Every output that is not a 40-bit
accumulator or an exact power is rounded and saturated.

::

    round_half_up(v, k) = (v + 2^(k-1)) >>> k
    sat16(v)            = min(32767, max(-32768, v))

3.1 Sine and Cosine Table
-------------------------

One table of 1,024 entries serves the sequence generator, the IFFT twiddles
and the zoom lanes (module ``sincos_rom``, generated by
``model/gen_sincos_rom.py``). Each entry is a pair of 12-bit signed values
with full scale 2,047. The quarter wave is computed in double precision.

::

    C[j] = floor(2047 * cos(2*pi*j/1024) + 0.5)    j = 0..255
    C[256] = 0

    index i (10 bits), q = i >> 8, j = i & 255

    q   cos_tab[i]    sin_tab[i]
    0    C[j]          C[256-j]
    1   -C[256-j]      C[j]
    2   -C[j]         -C[256-j]
    3    C[256-j]     -C[j]

3.2 Sequence Generator
----------------------

The sequence is the NR low-PAPR base sequence for comb 4, a Zadoff-Chu
sequence of length N_ZC = 811 (the largest prime below 816) extended
cyclically to 816 elements, with a cyclic shift out of 12. It is set by the
group u (0 to 29), the base v (0 or 1) and the cyclic shift n_cs (0 to 11)
of the configuration register ``SEQ_CFG``. The root q is computed in exact
rational arithmetic.

::

    qbar = 811 * (u + 1) / 31
    q    = floor(qbar + 1/2) + v * (-1)^floor(2 * qbar)

For element n = 0..815 the phase index is computed as follows. The residue
r is produced incrementally, and both r and its step d restart when
m returns to 0.

::

    m        = n mod 811
    r(0)     = 0,                 d(0)   = q mod 811
    r(m+1)   = (r(m) + d(m)) mod 811
    d(m+1)   = (d(m) + q) mod 811
    zc_phase = (r(m) * 20687 + 128) >> 8                 16 bits, 2 pi = 65536
    CS[c]    = floor((c * 65536 + 6) / 12)               c = 0..11
    cs_phase = CS[(n_cs * n) mod 12]
    phase16  = (cs_phase - zc_phase) mod 65536
    i(n)     = ((phase16 + 32) >> 6) mod 1024
    x(n)     = cos_tab[i(n)] + j * sin_tab[i(n)]

The same sequence serves all four antennas, and n restarts at 0 for each
antenna. The sequence generator starts from the configuration that was
captured with the symbol's start element (section 4).

3.3 Correlator
--------------

The correlator computes Y(k) = r(k) conj(x(k)) for each received element r
(16-bit signed I and Q). The 12-bit sequence has full scale 2,047, so the
product is shifted right by 11 bits.

::

    Y_I = sat16(round_half_up(r_I * x_I + r_Q * x_Q, 11))
    Y_Q = sat16(round_half_up(r_Q * x_I - r_I * x_Q, 11))

Element k (0 to 815) of antenna a is written to antenna buffer a
(``u_ant_mem<a>``) in word k >> 2, bits [32 (k & 3) + 31 : 32 (k & 3)], as
{Y_Q, Y_I} with Y_I in the lower half. Words 0 to 203 are written and words
204 to 255 are never read.

3.4 IFFT
--------

The transform is a 1,024-point radix-2 decimation-in-frequency IFFT, with
natural order in and bit-reversed order out, working in place between the
two bank sets. Its input is x[k] = Y_a(k) for k < 816 and zero for 816 to
1,023. Pass p (0 to 9) has half span h = 2^(9-p), and every position n
whose bit 9-p is 0 forms a butterfly with n + h.

::

    a = x[n],  b = x[n+h],  e = (n & (h-1)) << p           e < 512
    c = cos_tab[e],  s = sin_tab[e]                        W = exp(+j 2 pi e/1024)

    x[n]_re   = sat16((a_re + b_re + 1) >>> 1)             same for im
    d         = a - b                                      17 bits
    x[n+h]_re = sat16((d_re * c - d_im * s + 2048) >>> 12)
    x[n+h]_im = sat16((d_re * s + d_im * c + 2048) >>> 12)

Every pass halves the data, so after pass 9 position n holds X[rev10(n)]
with X[m] close to 2^-10 times the sum over k of x[k] exp(+j 2 pi k m/1024).
rev10 reverses the 10 bits of its argument.

The pass schedule is given in the following table. Each pass handles two
butterflies (four points) a cycle, so it takes 256 cycles plus the pipeline
drain.

=============  =======================  ===================
Pass           Reads                    Writes
=============  =======================  ===================
0              antenna buffer a         set A
1, 3, 5, 7, 9  set A                    set B
2, 4, 6, 8     set B                    set A
=============  =======================  ===================

After pass 9 set B holds the delay profile of the antenna. In pass p, with
b = 9 - p, one cycle handles the positions {n, n + 2^b, n', n' + 2^b} with
n' = n XOR 2^t, where t = 0 for b > 0 and t = 1 for b = 0. Pass 0 reads
antenna words w and w + 128 (elements 4w to 4w+3 and 4w+512 to 4w+515) in two
consecutive cycles, because the buffer is single-port, and the butterflies
(4w, 4w+512) and (4w+1, 4w+513) are followed by (4w+2, 4w+514) and
(4w+3, 4w+515). A word w + 128 of 204 or more is never read, and zeros are
substituted for its elements.

3.5 Power Accumulation
----------------------

Power accumulation reads the delay profile from set B in natural bin order,
four bins an access, and read-modify-writes the power profile
(``u_pow_mem``). The power of one bin is at most 2^31, and the sum saturates
at 2^32 - 1, so four full-scale antennas saturate and never wrap.

::

    p_a(n) = X_re(n)^2 + X_im(n)^2
    P(n)   = p_0(n)                                  antenna 0, written without a read
    P(n)   = min(2^32 - 1, P(n) + p_a(n))            antennas 1 to 3

Antenna 0 writes its powers without reading, so no earlier profile or
power-up contents enter the sum. Word w of the power profile holds bins 4w
to 4w+3, with bin 4w+i at bits [32i+31 : 32i].

3.6 Detector
------------

The detector reads the power profile twice, first the noise window and then
the whole profile. It is set by the window start (``WIN_START``, 10 bits),
the window length code (``WIN_LEN``, 3 bits, N = 2^(code+2) = 4 to 512
bins) and the factor (``FACTOR``, 8 bits unsigned in units of 1/16).

::

    floor = (sum_{j=0}^{N-1} P[(win_start + j) mod 1024]) >> (code + 2)   32 bits
    thr   = (floor * factor) >> 4                                         36 bits
    first = smallest n in 0..1023 with P[n] > thr
    peak  = m in {first, first+1, ..., first+4} (mod 1024) with the largest P[m]

The sum is exact and the comparison is made at full width. Ties for the peak
go to the earliest bin of the five. If no bin exceeds the threshold, the
measurement ends with a no-detection report.

3.7 Zoom DFT
------------

The zoom lanes evaluate 32 fine delays in steps of 1/8 bin around the peak,
directly from the correlated elements in the antenna buffers. A delay T is
a 13-bit value in units of 1/8 bin, modulo 8,192, so delays near bin 0 and
bin 1,023 wrap as the transform does.

::

    T_i     = (8 * peak + i - 16) mod 8192                i = 0..31
    theta_k = (k * T) mod 8192                             exact phase accumulator
    t_k     = ((theta_k + 4) >> 3) mod 1024
    c, s    = cos_tab[t_k], sin_tab[t_k]

    Z_a(T)  = sum_{k=0}^{815} Y_a(k) (c + j s)
    Z_re   += Y_I * c - Y_Q * s
    Z_im   += Y_I * s + Y_Q * c

    P_a(T)  = Z_re^2 + Z_im^2                              exact, 80 bits
    P(T)    = P_0(T) + P_1(T) + P_2(T) + P_3(T)            exact, 82 bits

The products are exact (29 bits for the complex product), and the 40-bit
signed accumulators hold at most 816 of them, so they cannot overflow.
Nothing is rounded or saturated before the comparison, because neighbouring
delays near the peak differ by only about 3% in power.

The 32 delays are evaluated in rounds of ``LANES``. In round r (0 to
ceil(32/L) - 1) lane l evaluates delay index i = r L + l. A lane whose index
is above 31 is disabled and excluded from the comparison. Within a round the
four antennas are taken one after another. The buffer of antenna a is read
one word (4 elements) every 4 cycles and broadcast to all lanes, so a round
takes 4 x 816 = 3,264 cycles.

The best index i* is the one with the largest P(T_i), and the lowest index
wins a tie. The time of arrival is T* = T_{i*}.

A final pass then computes Z_a(T*) for the four antennas at once, lane a
reading buffer a, which takes 816 cycles for ``LANES`` of 4 or more. The
final pass starts only when the CORDIC is idle and the report register is
empty, so a stalled report never loses a result. The antenna buffers are
released when the final pass has read its last word.

3.8 CORDIC
----------

The CORDIC returns the phase of X_a conj(X_0) for a = 1 to 3 from the
final pass values. The four antennas are first normalized by one common
shift that keeps the largest component within 16 bits plus rounding.

::

    m = max |component| over Z_0..Z_3 (re and im, 8 values)
    b = bit length of m (0 for m = 0)
    s = max(0, b - 16)
    z = Z                          s = 0
    z = (Z + 2^(s-1)) >>> s        s > 0, each component, 18-bit signed

    x = za_re * z0_re + za_im * z0_im                      35-bit signed
    y = za_im * z0_re - za_re * z0_im

Each pair is then rotated onto the positive x axis in 16 steps, with a
37-bit signed datapath and a 16-bit angle (2 pi = 65,536).

::

    ATAN[i] = floor(atan(2^-i) * 65536 / (2*pi) + 0.5)    i = 0..15

    if x < 0:  x, y = -x, -y;  ang = 32768
    else:      ang = 0
    for i = 0..15:
        if y >= 0:  x, y = x + (y >>> i), y - (x >>> i);  ang = ang + ATAN[i]
        else:       x, y = x - (y >>> i), y + (x >>> i);  ang = ang - ATAN[i]
    phase_a = ang mod 65536

3.9 Report and Status Set
-------------------------

Every symbol that starts ends in exactly one report of one 64-bit beat on
the report stream, unless a core reset aborts it. A report is one of three
kinds:

- valid: a detection was made, and the report carries T* and the three
  antenna phases;
- no detection: no bin exceeded the threshold, and the fine delay and the
  phases are zero;
- input error: the symbol was malformed (section 4), and only the error bit
  is set.

Each report has a status set that is read over the ring: the report's low
16 bits, the peak bin, the noise floor, the best combined power P(T*) and the
three phases, together with a 16-bit sequence number. The sequence number
counts reports of every kind. It is 1 for the first report after a core
reset and wraps from 65,535 to 0. The bit layout of the report and the
values of the status set for each kind are given in the interface
description (srspm: Interface, sections 3.2 and 4.5).

4 Input Framing
===============

A symbol is 3,264 elements: elements 0 to 815 of antenna 0, then antennas
1, 2 and 3. The first element carries the start mark, the antenna mark of
every element equals its antenna, and the last element (3,263) carries
tlast. No other element carries either mark.

While no symbol is in progress, elements without the start mark are accepted
and discarded, and they give no report. An element with the start mark
begins a symbol. The configuration used by the symbol is the committed set
that the core holds when the framing logic takes the start element from the
input skid buffer, and it is captured then, before the start element
reaches the correlator. A start element that waits in the skid buffer (for
example while an input-error report is pending) therefore uses a set
committed during the wait.

A symbol is malformed in any of the following cases, and the element at which
it is found is the offending element:

- an element other than the first carries the start mark;
- an element's antenna mark differs from the expected antenna;
- an element before element 3,263 carries tlast;
- element 3,263 arrives without tlast.

A malformed symbol is aborted. Ingest, the sequence generator, the
correlator, the IFFT and power accumulation are cleared, and exactly one
report with the input-error bit is sent for it, after every report of an
earlier symbol. If the offending element carries the start mark, it is
accepted and begins the next symbol, which is then held (s_axis_tready low)
until the aborted work has stopped. Otherwise the offending element is
discarded, and so is every further element up to the next start mark.

A start element that itself carries an antenna mark other than 0, or tlast,
is a malformed symbol of its own. It gives one input-error report and begins
no symbol.

While an input-error report waits for the report register, no symbol
begins. The next start element waits in the four-element skid buffer, and
s_axis_tready falls once that buffer is full, so at most one such report
waits at a time.

5 Measurement Sequencing
========================

5.1 Phases
----------

The measurement sequencer runs the phases below. The IFFT of antenna a
starts when antenna a is completely written and the IFFT is idle. Its pass 1,
which writes set B, waits until power accumulation has read the previous
antenna's profile there. Power accumulation of antenna a follows its
IFFT, and the ingest of antenna a + 1 overlaps the transform of antenna a.

1. Ingest and correlation of antennas 0 to 3, each into its own buffer.
2. IFFT and power accumulation of each antenna in turn.
3. Detector, after the power accumulation of antenna 3.
4. If a bin was found, the zoom rounds, then the wait for an idle CORDIC
   and an empty report register, then the final pass, which releases the
   antenna buffers. The CORDIC follows and loads the report.
5. If no bin was found, the antenna buffers are released when the
   no-detection report is loaded, once the report register is empty.

The next symbol's ingest can start as soon as the antenna buffers are
released, so the CORDIC and the report of one measurement overlap the ingest
of the next.

5.2 Schedule
------------

The phases take the cycles of the following table at the built
``LANES`` = 4. The zoom figures are measured on the RTL. The others are
estimates from the planned phase lengths. ``model/schedule.py`` prints the
figures of this table and of the table of first intervals below.

========================================================  ============
Phase                                                     Cycles
========================================================  ============
Ingest of antenna 0 (antennas 1 to 3 overlap transforms)  816
IFFT, 4 antennas x 10 passes x (256 + 10 of drain)        10,640
Power accumulation not hidden behind the next transform   1,028
Detector, one scan of the window and one of the profile   399
Zoom rounds, 8 x 3,264                                    26,112
Best-delay search, 95 + L                                 99
Final pass and collection of its sums                     826
CORDIC and report                                         100
Total                                                     40,020
========================================================  ============

Power accumulation of antenna 0 writes 256 words, and that of antennas 1 to
3 reads and writes them (512 accesses), each with 8 cycles of latency. Each
but the last overlaps the first pass of the next transform, which takes
266 cycles, and only its accesses beyond those 266 cycles are counted. The
detector reads at most 129 words of window and 256 words of profile, with
14 cycles of latency. The zoom rounds take ceil(32/L) x 3,264 cycles and
the final pass ceil(4/L) x 816. The search for the best delay between them
takes 95 + L cycles, because the last round's powers are compared one a
cycle, and no other phase depends on ``LANES``. With the collection of the
final sums the zoom phase takes 27,037 cycles at 4 lanes when the final
pass can start at once.

The throughput figure ``measurement_cycles`` is the longest interval, in
clk_core cycles, between the handshakes of consecutive reports in the
sustained workload, with the symbols offered back to back and
m_axis_tready held high. The workload has three symbols, each a single
path, at delays of 37.4, 211.75 and 505.1 bins. The first interval counts
from the first accepted element, so it also holds the CORDIC and the
report, and it is the longest when the symbols are identical. The limit is
47,000 cycles. The estimated first interval for each lane count is given in
the following table.

=====  ======  ============  ==============  ================  =========
L      Rounds  Final passes  Zoom (cycles)   Interval (est.)   Margin
=====  ======  ============  ==============  ================  =========
2      16      2             53,963          66,946            -19,946
3      11      2             37,644          50,627            -3,627
4      8       1             27,037          40,020            6,980
5      7       1             23,774          36,757            10,243
6      6       1             20,511          33,494            13,506
7      5       1             17,248          30,231            16,769
8      4       1             13,985          26,968            20,032
=====  ======  ============  ==============  ================  =========

Below 4 lanes the limit is missed, which is why 4 is the lowest legal value.
The testbench's workload measured ``measurement_cycles`` of 39,975 at
4 lanes in run r13, on the RTL and on the routed netlist alike, against the
estimate of 40,020, and 33,447 at 6 lanes (run r01). The interval depends
on the data through the detector's scan, which ends four bins after the
first bin above the threshold. It grows by about a quarter of a cycle per
bin of that first bin, up to about 40,300 cycles at 4 lanes for the longest
scan (a 512-bin window not aligned to a word, first bin above 1,000).

6 Memories
==========

The 13 SRAMs are single-port kit macros behind wrappers, as listed in the
following table.

=================  =====  ===================  ============  =================
Memory             Count  Macro                Size (um)     Instances
=================  =====  ===================  ============  =================
Antenna buffer     4      ``fakeram_256x128``  16.72 x 84.0  ``u_ant_mem0..3``
Transform set A    4      ``fakeram7_256x32``  8.36 x 42.0   ``u_bank_a0..3``
Transform set B    4      ``fakeram7_256x32``  8.36 x 42.0   ``u_bank_b0..3``
Power profile      1      ``fakeram_256x128``  16.72 x 84.0  ``u_pow_mem``
=================  =====  ===================  ============  =================

An access presented with ce high in cycle t (sampled at edge t) gives the
macro's read data in cycle t + 1. The wrapper registers it beside the macro,
so its read data is valid from cycle t + 2 and is held until the next
access. The read latency is therefore two cycles, and no select or long
wire follows the macro in the same cycle. A write (ce and we high) writes
the whole word. The macro's read data is defined only in the cycle after an
access.

Each unit drives its SRAM inputs to zero while idle and in reset, and
``srspm`` combines them with an OR. At most one unit issues an access to
one SRAM in one cycle, and ``srspm`` asserts this for every SRAM that has
more than one user. scan_en forces ce and we of every SRAM low, so scan
shift never reads or writes an array.

Each wrapper clocks its macro through a clock gate of its own
(``u_mem_cg``, the ``clock_gate`` module) whose enable is ce_in, that is ce
with scan_en low, in the same cycle. The macro therefore sees a rising
clock edge in the cycles that read or write it and in no other. The gate's
force and test inputs are tied low. It needs no reset override, because the
macro has no reset. ce_in is low throughout scan shift, and the macro is
therefore never clocked in shift. In scan capture the gate follows ce as in
function. The gate's latch is transparent while the clock is low and holds
the enable through the high phase. An access in the first cycle after a
reset therefore gets its edge, and a glitch on ce_in while the clock is
high cannot cut the macro's clock pulse. The read register's own gate
(section 8) is unchanged and loads the read data in the cycle after every
access.

6.1 Bank Mapping
----------------

Each transform bank word holds one point as {Q, I} with I in the lower 16
bits. Point position n (10 bits, n0 its least significant bit) is stored as
follows, with bank index equal to the instance index of its set.

::

    bank bit 0 = n0 ^ n3 ^ n5 ^ n7 ^ n9
    bank bit 1 = n1 ^ n2 ^ n4 ^ n6 ^ n8 ^ n3 ^ n5 ^ n7 ^ n9
    address    = n[9:2]

The mapping places the four points of every cycle of every pass in four
different banks, for both the read and the write set. It does the same for
the natural-order read of bins 4w to 4w+3 by power accumulation (positions
rev10(4w+i)). ``model/check_banks.py`` checks every pass and that read
exhaustively, and it reports a mapping on the two low bits as failing. The
RTL asserts one access per bank per cycle.

6.2 Ownership
-------------

Each SRAM has one owner at a time, granted by the sequencer. An antenna
buffer is busy from its first write by the correlator until the final pass
has read its last word (or until the no-detection release). Set A belongs
to the IFFT. Set B belongs to the IFFT until pass 9 has written it, and then
to power accumulation until its last read of that antenna's profile, which
it signals with ``setb_free``. The power profile belongs to power
accumulation until antenna 3 is summed, and then to the detector.

7 Clocks, Resets and Crossings
==============================

7.1 Clocks
----------

clk_core runs at 709.2 ps and clk_ring at 10 ns, with no relation in phase or
frequency. Each clock reaches its own flops only, apart from the
synchronizers of section 7.4. In shift mode both clocks run at 100 MHz.

7.2 Reset Synchronizer
----------------------

Each reset port (rst_core_n, rst_ring_n) is active low and asynchronous at
the port. It is sampled by a three-stage synchronizer (``reset_sync``) in its
own domain. Every flop that needs a reset uses the synchronizer's outputs
synchronously, because the ASAP7 scan flops have no asynchronous reset.
Datapath flops that need no reset have none. The synchronizer gives two
active-high outputs:

- ``rst_hs``, the inverse of stage 2, holds the port handshake registers
  (s_axis_tready, m_axis_tvalid and the ring node's answer enable);
- ``rst``, the inverse of stage 3, resets all other logic of the domain and
  forces every clock gate of the domain open.

A handshake register is held while ``rst_hs`` or ``rst`` is high, so it is
blocked one edge before the logic behind it and released no earlier than
that logic.

The rising edges of each domain's clock are numbered from the port's
change. F0 is the first edge at which the port is sampled low, and E0 the
first edge at which it is sampled high again. The effect at each edge is
given in the following table.

=============  ===========================================================
Edge           Effect
=============  ===========================================================
F0             Stage 1 goes low.
F1             Stage 2 goes low, so ``rst_hs`` is high after F1.
F2             Handshake registers are cleared. Stage 3 goes low, so
               ``rst`` is high after F2.
F3 to E2       The domain's logic is held in reset.
E0             Stage 1 goes high.
E1             Stage 2 goes high, so ``rst_hs`` is low after E1.
E2             Last edge in reset. Stage 3 goes high, so ``rst`` is low
               after E2.
E3             First edge at which the logic and the handshake registers
               update freely.
=============  ===========================================================

A transfer completes at the edge that samples it, so a port can accept a
transfer at F2 at the latest, and the logic behind it still runs at that
edge. The port must stay low for at least five consecutive edges (F0 to F4),
and the clock must run throughout. A port that changes close to a clock
edge can be sampled at either of two edges, so the testbench changes the
reset ports away from the rising edges to keep this numbering exact.

7.3 Reset of One Domain Alone
-----------------------------

A reset of either domain alone leaves the other domain running. The
pass-through stages and the ring node's forwarding path have no reset and
run through both. The effect of each reset is given in the following table.

======================  =================================================
Reset                   Effect
======================  =================================================
rst_core_n alone        The measurement in progress is aborted and gives no
                        report. A report waiting in the report register is
                        lost. s_axis_tready and m_axis_tvalid are low
                        after F2. After E3 the core takes no input until
                        a configuration set has arrived from the ring
                        (srspm: Interface, section 6.2). The sequence
                        number restarts, so the next report carries 1. A
                        status set still crossing may or may not reach
                        the ring. The ring keeps its configuration and its
                        last status set, and keeps answering.
rst_ring_n alone        The ring registers return to their reset values,
                        including the configuration and the status sets. A
                        measurement in progress runs on with the set it
                        captured, and the core keeps taking input. The
                        default set is delivered to the core after E3 and
                        is used from the next start element accepted after
                        it arrives. A status set that was crossing when
                        the reset came is delivered again after it.
======================  =================================================

7.4 Crossings
-------------

Only the following paths cross between the domains, each through a wrapper
(``handshake``, ``sync_bit``, ``reset_sync``).

================  ==============  ==============  =========================
Crossing          Instance        Direction       Contents
================  ==============  ==============  =========================
Configuration     ``u_cfg_xfer``  ring to core    committed set of SEQ_CFG,
                                                  WIN_START, WIN_LEN, FACTOR
Status            ``u_res_xfer``  core to ring    sequence number and
                                                  status set of a report
Core reset        ``u_rst_core``  port to core    rst_core_n
Ring reset        ``u_rst_ring``  port to ring    rst_ring_n
================  ==============  ==============  =========================

A word crosses through a four-phase request and acknowledge handshake. The
source loads its word register only while its request and the synchronized
acknowledge are both low, and holds it until the acknowledge has come and
gone. The destination captures the word when the synchronized request is
high and its own acknowledge is low. After the request falls, the source
waits a settling time before it loads again (4 clk_ring cycles for the
configuration, 48 clk_core cycles for the status). A request dropped by a
source reset can still be resolved high at the destination, and the
settling time makes sure that such a late capture still sees a stable word.

The ring side offers its committed configuration continuously, so after a
reset of either domain the core holds the ring's committed set again within
a bounded time (srspm: Interface, sections 4.4 and 6.2). The core offers
one status set per report, when the report is loaded. If the previous set
is still crossing, only the newest set waits, so a ring held in reset or
stopped for longer than a measurement interval skips sets, and the gap
shows in the sequence number. The report stream never waits for the ring.

Every crossing path, from the source's word and request registers to the
first destination flop, and every path from a reset port to its first
synchronizer stage, is constrained by a maximum delay of one clk_core
period, with the reason given in the constraints.

8 Test and Clock Gating
=======================

The unit has full scan with 16 chains. Chains 0 to 14 hold the clk_core
flops and chain 15 the clk_ring flops, so no chain crosses a domain. Chain
i runs from scan_in[i] to scan_out[i]. In the RTL scan_out is tied low and
scan_in is unused, and the flow replaces every flop by a scan flop and
stitches the chains after the first global placement. In shift mode both
clocks run at 100 MHz, both reset ports are held high and scan_en is high.

Clock gates (``clock_gate``, an ICG cell with its enable ORed with a force
input) serve every unit with idle time and every SRAM macro, as given in
the following table. Each flop gate's test input is scan_en, so every gate
in front of flops is open during shift. The SRAM macro gates have their
test input tied low and stay closed in shift (section 6).

==========================  ========================================  ========
Gated sinks                 Enable                                    Forced
==========================  ========================================  ========
Sequence generator          element valid or any stage valid          ``rst``
Correlator                  reference valid, any stage valid, write   ``rst``
                            strobe or antenna-written pulse
IFFT                        start or busy                             ``rst``
Power accumulation          start or busy                             ``rst``
Detector                    start, busy, done or flush                ``rst``
Each zoom lane              element valid, lane busy or flush         ``rst``
CORDIC                      start, busy, done or flush                ``rst``
SRAM wrapper read register  access issued in the previous cycle       ``rst``
SRAM macro, each            access in the same cycle (ce_in)          never
Pass-through data, each     input valid of the stage                  never
==========================  ========================================  ========

The flop gates of a domain are forced open while its ``rst`` is high, so
gated flops see the reset even when their unit is idle. A gate whose enable
comes from a reset flop comes out of reset closed. The pass-through valid
flops are never gated and have no reset.

The sequence generator and the correlator work only while a symbol streams
in. Their gates were added for that reason (run r09), and in the sustained
workload on the routed netlist each passed 8.2% of the clock edges, about
3,270 cycles of every 39,975. The units left ungated watch their inputs in
every cycle, so a gate would be open nearly always. These are the
measurement control, the ingest framing with its skid buffer, the report
register, the configuration and result handshakes and the zoom control's
own sequencing flops (815 of its 3,587). The ring node and ring registers
run at 100 MHz on a small tree of their own, where a gate would save little
clock power. The reset synchronizers (``u_rst_core``, ``u_rst_ring``) are
not gated, because a synchronizer must see every edge to pass its reset.
Each SRAM wrapper keeps its access flop on the free clock, because that
flop drives the enable of the wrapper's read register gate and must sample
ce in every cycle. The macro beside it is gated by its own access in the
same cycle and is clocked only in the cycles that read or write it
(section 11.1). In run r13, 10,114 of the 12,662 flops (79.9%) were behind
a clock gate, as ``make clock-gating`` reports by unit on the routed
netlist.

9 Floorplan
===========

9.1 Outline
-----------

The outline follows from the placed area at 62% utilization, counting cells,
taps and macros over the core. The die is a 2:1 rectangle with its long side
east-west, and the core sits 2.16 um inside it on every side. The
derivation is given in the following table for the standard-cell estimate
of section 9.2. The flow repeats it from the synthesized cells, with the
exact growth of every flop into its scan flop and 10% for repair and the
clock tree, and the outline is fixed at RTL freeze from the area measured
then.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Antenna buffers and power profile   5 x 16.72 x 84.0 = 7,022 um²
Transform banks                     8 x 8.36 x 42.0 = 2,809 um²
Macros                              9,831 um²
Standard cells, placed (estimate)   10,900 um²
Core area at 62%                    (9,831 + 10,900) / 0.62 = 33,438 um²
Core height                         h (2h + 4.32) = 33,438, so 128.23 um,
                                    128.25 um on the 0.27 um row grid
Core                                260.82 x 128.25 um (62.0%)
Die                                 265.14 x 132.57 um
Macro band (north)                  84 um tall
South band                          44.25 um tall
==================================  ==========================================

The outline was fixed at RTL freeze (RTL at commit 67a0013) from the
synthesized standard-cell area of run r02, 9,595 um². The flow sized the
core for it with the scan swap's growth and 10% for repair and the clock
tree. The measured figures are given in the following table with the run
that produced each.

==============================  ======================================  ========
Item                            Measured value                          Run
==============================  ======================================  ========
Standard cells, synthesized     9,595 um² (71,183 cells)                r02
Standard cells, routed          12,024.2 um² (84,519 cells)             r13
Standard cells, with spares     12,146.5 um² (85,182 cells)             r20
Core                            266.76 x 131.22 um (35,004 um²)         r13
Die                             271.08 x 135.54 um (36,742 um²), 2:1    r13
Utilization, routed             62.99% (cells, taps and macros)         r13
Utilization, with spares        63.34% (63.05% without them)            r20
Macro band (north)              84 um, 85.0 um at the stacked banks     r07
South band                      46.2 to 47.2 um tall                    r07, r13
==============================  ======================================  ========

The south band is the core height less the macro band.

The macros are 84 um and 42 um tall with all their pins on the west edge on
M4. They are placed R0 (pins west) or MY (pins east) and are never rotated.
They stand in a band flush with the north core edge. The south band alone
would be over 90% full, so about half of the logic is placed in channels in
the macro band.

9.2 Regions
-----------

The regions are given from west to east in the following table, with the
plan's logic estimates, which were made for 6 lanes. Planned density is
held at 65% at most in every region.

==================  ======  =====  ====================================  ======  =======
Region              Band    Width  Contents                              Logic   Density
                            (um)                                         (um²)
==================  ======  =====  ====================================  ======  =======
West strip          full    10     Pass-through stage 1 and its 513      340     27%
                                   drivers
Transform block     macro   57.4   4 columns of 2 banks as two facing    750     37%
                                   pairs around 12 um channels, with
                                   the bank registers and muxes in the
                                   channels
Power profile       macro   27.7   Power profile RAM facing an 11 um     430     47%
                                   channel with power accumulation
Antenna block       macro   150.9  Buffers 0 and 1 facing a 34 um        4,310   61%
                                   channel with lanes 0 and 1, a 16 um
                                   gap with ingest, sequence generator
                                   and correlator under the s_axis
                                   pins, buffers 2 and 3 facing a 34 um
                                   channel with lanes 2 and 3
South west          south   85     IFFT and detector                     1,650   44%
South centre        south   111    Lanes 4 and up, zoom control, CORDIC  2,720   55%
South east          south   43     Report, ring node and registers,      450     24%
                                   next to their pins
East strip          full    10     Pass-through stage 2                  250     19%
==================  ======  =====  ====================================  ======  =======

The macro band widths add up to 256.0 um, which leaves 4.8 um of the core
width to widen the channels. The south band regions and the strips take
259 um, which leaves 1.8 um. The logic column adds up to 10,900 um². The
densities of the strips and the south band are taken over their full area,
and those of the macro band over its channels and gap. The flow fences no
unit, so the placer spreads the logic from the channels into the south
band, and the lanes do not follow the table. In run r20, by the area of
their registers (``scripts/region_density.py --unit``), lane 0 lay in the
south band centre and east, lane 1 in lane channel 1 and the stream gap,
lane 2 in the south band centre and lane 3 half in lane channel 0 and
half in the south band centre, as the unit picture of section 9.7 shows.
No fence is set. The 1.41 GHz grade keeps release 2.0's layout as it
is, and at 625 ps neither the accumulator loop nor the antenna buffer
reads into the lane select bind where the lanes land; the 1.6 GHz
grade's placement and the figures behind that decision are given in
section 13.9. In run r20 the densest region was the south
band east at 55.0%, with the west strip and lane channel 1 at 54.9%.

9.3 Pins
--------

The pass-through inputs are placed on the west edge and its outputs on the
east edge, both in the same order from south to north: valid, then data[0]
to data[511]. The pins take every second M6 track (a 128 nm pitch), which
gives a corridor of 65.5 um centred on the macro band as its SRAMs span it
(85.0 um with the stacked banks), so every bit runs straight across at one
height. The order is written by the flow and handed to integration.
The s_axis pins are placed on the north edge, over the gap between the two
pairs of antenna buffers. The m_axis and ring pins are placed on the south
edge below the east part of the antenna block, next to the report and ring
logic, and the scan, clock and reset pins on the south edge west of them.

9.4 Pass-through Route
----------------------

The pass-through crosses the core between the strips in one cycle. M5 and
M7 run north-south, so the east-west run uses M6 over the macro band, 513
of its 1,312 tracks (84 um at a 64 nm pitch), with M4 and M6 over the south
band as overflow. About 240 um of M6 is 42 fF, which would give a scan
flop about 500 ps of output slew against the 320 ps limit. Timing repair
therefore buffers each bit. In run r13 each bit crossed behind its stage 1
flop and its repair buffers, with a largest load of 30.9 fF, and the
stage 1 to stage 2 paths at SS had +135.4 ps of setup slack and at most
204.6 ps of slew. The plan kept the corridor's M6 tracks free of other
nets and of the power grid. The grid's M6 straps cross it at their 5.4 um
pitch, because without them the static drop reached 6.5% against 3%
(run r04). They take 17.6% of the corridor's height (run r05), which
leaves about 840 of its 1,023 M6 tracks.

The routers cannot hold tracks for some nets only, so the corridor is kept
by the order of routing (runs r07 and r11). The pass-through is routed
first, alone. The other nets are then routed globally with the corridor's
M6 shut between the strips, and that route is repaired with the bus's
cells held. For detailed routing the bus is held as special nets and every
free stretch of a corridor track is shut. A detailed route with the
corridor open then mends the markers left at the obstructions, and every
other net that it puts on the corridor is routed again in the same way,
up to four rounds. The ECO after it repairs slew on the extracted
parasitics and routes the nets that it touches in the same way. In run
r13 no other net had wire on the corridor's M6.

9.5 Clock Structure
-------------------

clk_core enters on the south edge and one tree reaches every clk_core flop,
clock gate and SRAM. The clock gates are placed beside the flops they serve,
and each gate drives a small local tree. The tree builder balances the
flops behind the gates with the free flops, not the gate inputs. In run
r20 the gates' clock pins spread over 167 ps at SS, while the means of the
gated and the ungated flops lay 5.3 ps apart (``make clock-insertion``). The port registers lie at the far ends of the core (s_axis on
the north edge, m_axis on the south edge, the pass-through stages in the
west and east strips, about 240 um apart). The plan budgets 30 ps between
any port register and the mean arrival, which sets the balance across the
whole die, and the sign-off command's bar is 5% of the period (35.5 ps).
The east stage's flops sit behind that stage's clock gate and three
levels of its local tree, and once the corridor routing of r11 had moved
clock wire from M7 to M5 they lay 31.7 ps after the mean at SS. Their gate
is therefore the LVT flavour of its cell, which the ECO stage puts in
without moving a wire. In run r13 the port registers lay within 27.9 ps
of the mean at SS and 24.2 ps at FF, the latest being the stream ingest's
tready register, and in run r20, with the spare cells, within 21.7 ps at
SS and 22.2 ps at FF. Each SRAM's macro clock gate is taken off the same
tree beside its SRAM, and section 10.3 gives where the SRAM clock arrives.

clk_ring serves only the ring node, the ring registers and the ring side of
the crossings, all in the east region of the south band next to their pins,
so its tree is small. In shift mode both clocks run through the same trees
at 100 MHz. scan_en gets its own buffer tree to every scan flop, the test
input of every flop gate and every SRAM wrapper.

9.6 Spare Cells
---------------

The base layout carries groups of spare cells, so that a functional change
after tape-out can be made in the metal layers alone. Each group holds the
cells of the following table. The library has no 2:1 mux, so the AO22 with
one of the inverters serves as one. The gates are LVT, so that a change on
a clk_core path keeps its speed, and the flops are RVT like most of the
design's flops.

=================  ========  =====  ============================================
Cell               Master    Count  Use
=================  ========  =====  ============================================
Scan flop          SDFHx1    2      a register of the group's clock, on its chain
Inverter           INVx1     2      polarity, or the select of the mux
Buffer             BUFx2     1      a delay or a drive
NAND2              NAND2x1   2      logic
NOR2               NOR2x1    2      logic
AOI21              AOI21x1   1      logic
OAI21              OAI21x1   1      logic
AOI22              AOI22x1   1      logic
AO22               AO22x1    1      a 2:1 mux with an inverter on the select
Tie high           TIEHIx1   1      a constant 1
Tie low            TIELOx1   1      ties every spare input, a constant 0
=================  ========  =====  ============================================

The groups are placed after global placement, before the scan chains are
stitched. A regular grid of about 30 by 22 um (9 columns and 6 rows over
the core) puts one group at each grid point that lies on a row. A point on
a macro moves east or west by up to half a pitch to the nearest free
place, which is most often a channel of the macro band, and is dropped if
there is none. The pass-through strips get no group, because they hold
the two bus stages alone, whose flops are port registers on a budgeted
clock. Six more groups stand beside the ring node and its
registers, with clk_ring flops, and one each beside the measurement
sequencer and the report stage, because a register-map or status change is
the most common late change. Every point of the standard-cell area outside
the strips must lie within 30 um of a complete group.

Every spare input is tied to its group's tie-low cell. The gates and tie
nets are kept from repair, sizing and removal (dont_touch). The spare
flops are left free, because the clock tree builder must buffer their
clocks. Their D pins are tied low, their scan enables join scan_en, and
they are stitched into the chains of their own clock like every other
flop, so a flop that a change takes into use is scanned. The spares are
found by the name pattern spare_GROUP_KIND_INDEX, and the design's size
figures are given with and without them.

The spare cells of the base layout are given in the following table, from
``scripts/spare_cells.py`` on the final DEF of run r20.

==================================  =========================================
Item                                Value
==================================  =========================================
Groups                              54 (46 on the grid, 6 ring, 2 others)
Spare cells                         810, 0.95% of the placed cells
Placed cells with spares            85,182
Placed cells without spares         84,372
Spare area                          99.2 um², 0.80% of the standard-cell area
Utilization with spares             63.34%
Utilization without spares          63.05%
Farthest point from a group         18.4 um (limit 30 um)
==================================  =========================================

9.7 Layout Pictures
-------------------

The placed standard cells of the routed layout are shown coloured by unit
in ``doc/images/srspm_units.png`` (``make doc-pictures``). A cell takes the
unit of the top-level instance in its name, and each zoom lane has a
colour of its own. Synthesis leaves most combinational cells without a
hierarchical name, so each of these takes the unit of the nearest flop or
SRAM that it feeds. Clock tree, repair, hold and port buffers are drawn
grey, fill cells and taps dark grey, SRAMs as outlines, and the spare
cells as magenta boxes, so the spare pattern can be seen across the die.

The signal wire of the routed layout on M2 to M7 is shown as a heat map in
``doc/images/srspm_routing.png``, as the wire length in each 2 um square
against the track length that those layers offer there. The gcells that
the global route left over capacity after repair are marked green. In run
r38 the mean share was 15.7% and no bin passed 58.3%. The densest bins lie
along the south edge of the macro band, where the channels meet the south
band.

10 Timing Budgets
=================

10.1 Register to Register
-------------------------

Setup uncertainty is 3% of the period and the analysis applies 5% on-chip
variation. The register-to-register budget is derived in the following
table.

==================================  ==========
Item                                ps
==================================  ==========
Period                              709.2
Setup uncertainty (3%)              21.3
Available                           687.9
Path at 5% derate (687.9 / 1.05)    655
Flop clock to output and setup      about 80
Logic between flops                 about 575
==================================  ==========

Hold uncertainty is 8 ps, and hold is checked at the FF corner.

The lane accumulator takes a product every cycle with its sum ready for the
next, so its 40-bit add with clear stays in one cycle. The plan expects
this loop to limit the clock under the SLVT cap (25% of cells), and it must
keep at least 35 ps (5% of the period) of slack at placement. Every
multiplier is pipelined in two stages, and the twiddle and sine tables are
registered, so that no stage is deeper than the accumulator.

In run r13 no SLVT cell was used, and the worst setup slack at SS was
+13.6 ps (hold +7.7 ps at FF). The five worst setup paths were the
pass-through's valid input, a zoom lane's accumulator, the power
accumulation, the CORDIC and the IFFT's twiddle products. In run r20, with
the spare cells, the worst setup slack at SS was +12.4 ps, from the
sequence generator into the correlator, and hold +3.4 ps at FF, at the
pass-through's inputs, with no SLVT cell.

10.2 Ports
----------

Port budgets are input and output delays against the interface's clock,
counted from the mean clock arrival at the registers. Every input goes to a
register through at most that register's enable logic, and every output
comes from a register. The time left inside the macro is given in the
following table.

=================  ==========  =================================  =========
Ports              Budget      Inside the macro                   ps
=================  ==========  =================================  =========
s_axis\_           280 ps      709.2 - 280 - 21.3                 408
m_axis\_           320 ps      709.2 - 320 - 21.3                 368
pt_in\_, pt_out\_  390 ps      709.2 - 390 - 21.3                 298
ring\_             4 ns        10,000 - 4,000 - 300               5,700
scan\_ (shift)     4 ns        10,000 - 4,000 - 300               5,700
=================  ==========  =================================  =========

The 10 ns clocks carry 300 ps of setup uncertainty. m_axis_tready uses its
368 ps to reach the hold enable of the report register. Port registers
are budgeted within 30 ps of their clock's mean arrival, which the clock
tree must meet across the die (section 9.5 gives the figure built). Every input
is driven by BUFx4_ASAP7_75t_R, and every output drives 5 fF (10 fF on
pt_out, whose receivers are distant).

10.3 SRAMs
----------

The SRAM views are typical only, so every SRAM figure here is an estimate.
The macro's clock to output is 218 ps, or 240 ps with a 10% derate, into a
register beside the macro. That path needs about 270 ps and leaves about
400 ps when the SRAM clock arrives with its read register. The lead is the
time by which the SRAM clock arrives ahead of that register. A lead adds to
the time of the read path and takes from that of the input paths.

Every SRAM input needs 50 ps of setup and 50 ps of hold at every corner, on
1,026 input pins (8 x 42 and 5 x 138). A lead eases that hold, and
release 3.0 planned 50 to 150 ps of it. As built, the SRAM clock pins
arrived less early. In run r20 at SS they lay 37 to 43 ps ahead of their
read registers at banks a0 to a2, 9 to 12 ps ahead at bank a3, banks b0 to
b3 and antenna buffer 2, and within 2.5 ps of them at the other four SRAMs
(``make clock-insertion``).

From release 4.0 each SRAM is clocked through its wrapper's macro clock
gate (section 6). In both grades the clock tree stage swaps the
synthesized ICGx1 for ICGx8DC_ASAP7_75t_L and places it 2.5 um outside the
SRAM's pin-side keep-out beside the clock pin. The gate's clock comes
through a BUFx12f tap buffer from the net one level above the leaf of the
wrapper's read register gate, as the SRAM clock did before, and the gate
takes the place of the former BUFx8 pin buffer. The two cells are compared
in the following table, in ps and for the input pin in fF, from the kit's
tables at the SRAM pin's load (25 fF and a short wire, 25.5 fF in all) and
an input slew of 40 to 80 ps.

========================  ========  ========  ========  ========  ==========
Cell                      Delay SS  Delay FF  Slew SS   Slew TT   Input pin
========================  ========  ========  ========  ========  ==========
BUFx8, LVT (release 3.0)  50 to 58  29 to 33  46 to 48  32 to 33  0.8
ICGx8DC, LVT              37 to 40  19 to 21  42 to 43  27 to 28  5.7
========================  ========  ========  ========  ========  ==========

The first layout of this release used an ICGx2 in the flavour of the other
clock gates (RVT, and SLVT in the 1.6 GHz grade), whose delay at SS is 110
to 117 ps in RVT and 70 to 73 ps in SLVT. Its gate clock pins arrived at
229 to 291 ps at SS and the SRAM clock pins at 337 to 407 ps, 17 to 87 ps
after the flop mean of 320.1 ps (``make clock-insertion``), so it was
replaced in both grades.

The gate's clock pin stands where the pin buffer's input stood. In run r15
that buffer took 55.6 to 65.2 ps at SS, and at the input slews that give
those delays in the kit's tables the gate takes 39 to 43 ps. The tap buffer
loses about 2.5 ps to the gate's larger input pin. The SRAM clock
therefore arrives about 15 to 20 ps earlier at SS than in run r20, and
about 10 ps earlier at FF. Added to the leads of run r20, this gives an
estimated lead of about 12 to 63 ps at SS in both grades. The input pins'
hold is met by the LVT hold buffers that the repairs after the clock tree
and the routing ECO add (section 10.5). The gate's output slew at the SRAM
pin is 42 to 43 ps at SS, within the macro's own limit of 227 ps. The
built arrivals of both grades are given by ``make clock-insertion`` in the
run records.

10.4 SRAM Clock Enable
----------------------

The ce_in path now ends at the enable of the macro clock gate as well as at
the SRAM's ce_in pin. The gate's clock arrives ahead of the SRAM clock by
the gate's own delay. The enable setup of ICGx8DC_ASAP7_75t_L is 80 to
92 ps at SS and 36 to 48 ps at FF at enable and clock slews of 10 to
40 ps, where the SRAM pin needs 50 ps. The gate's clock pin arrives where
the former pin buffer's input did, that is ahead of the registers by the
r20 lead (up to 43 ps) and that buffer's delay (55.6 to 65.2 ps, run r15),
less about 2.5 ps that the tap buffer loses to the gate's input pin. The
budget of the path is derived in the following table for both grades.

=======================================  ===============  ===============
Item (ps)                                709.2 ps         625 ps
=======================================  ===============  ===============
Period                                   709.2            625.0
Setup uncertainty (3%)                   21.3             18.8
Enable setup of ICGx8DC, LVT, at SS      80 to 92         80 to 92
Gate clock ahead of the registers        about 50 to 105  about 50 to 105
Left for the ce_in path                  about 490        about 410
Release 3.0, ce_in path to the SRAM pin  595              513
=======================================  ===============  ===============

The path loses about 105 ps in both grades. In the sign-off timing of run
r28, at 625 ps, ce_in had at least +140 ps of setup slack at SS at the
SRAM pins (u_bank_b0, from u_pacc), which leaves about +35 ps at the gate.
The same cycle's ce therefore still fits, and a registered enable one cycle
ahead was not needed. The SRAM's own ce_in pin is checked against the SRAM
clock, which follows the gate's clock by the gate's delay, and is the
easier of the two ends. The routed slack of these paths is given for both
grades in the run records.

10.5 Hold
---------

Hold is checked at FF with 8 ps of uncertainty. From release 4.0 the
repairs after the clock tree and at routing may not add RVT buffers (BUF
and HB cells), and the routing ECO's hold buffer is BUFx2_ASAP7_75t_L, as
in the 1.6 GHz grade (section 13.8), because an RVT hold buffer costs about
2.7 times at SS what it adds at FF. The margins are given in the following
table.

======================  =============================  =========  ===========
Stage                   Parasitics                     Registers  SRAM inputs
======================  =============================  =========  ===========
Clock tree and routing  placement and route estimates  10 ps      10 ps
Routing ECO             extracted, routed layout       8 ps       14 ps
======================  =============================  =========  ===========

The ECO adds no buffer where setup at SS has less than 60 ps of room.
Scan shift hold is repaired after it to the same margins on the extracted
layout, in a session with the shift constraints alone, by buffers ahead of
the flops' scan inputs only. Its
register margin rises from 5 to 8 ps, because the margin of 5 ps with RVT
buffers left 94 hold endpoints under 5 ps at FF in run r20, where the
1.6 GHz grade with LVT buffers left 2 (run r28). The aim is a count of the
same order in both grades, and the number of hold endpoints under 5 ps at
FF is reported for both in the run records. The earlier SRAM clock of
section 10.3 eases hold at the SRAM inputs, and the run records also give
the number of hold buffers there.

11 Power and IR Drop
====================

The power budget is given in the following table. The SRAM figures are the
stated full-activity values, and the logic is the plan's estimate at the
typical corner, made before the workload's activity was analysed.

=====================  ============================  =========
Item                   Basis                         mW
=====================  ============================  =========
Antenna buffers        4 x 2 mW (256x128)            8
Power profile          1 x 2 mW (256x128)            2
Transform banks        8 x 1 mW (256x32)             8
Logic                  estimate                      40 to 60
Total                                                58 to 78
=====================  ============================  =========

At 78 mW and 0.7 V the supply carries about 111 mA, about 2.3 W/mm² over
the core on average and more in the lane channels. The static drop must be
at most 3% of the supply on each rail (21 mV at 0.7 V), from the SoC's
supply to the cells. The drops of the macro and of the SoC grid above it
add, so the two levels share this limit. The sign-off command measures the
macro's own drop from its M9 power pins, and the integration notes (srspm:
Integration Notes, section 4.2) give the share left to the SoC grid.
Signals are routed on M2 to M7 (clocks on M4 to M7). The grid has rails on
M1 and M2, straps on M5 to M7 and the mesh on M8 and M9, with the block's
power pins on M9. The straps are placed at the pitch that the drop budget
sets, 5.4 um on M5 and M6 and 10.8 um on M7 to M9, across the pass-through
corridor too, and each SRAM gets its own M5 straps at 2.7 um.

In run r13 the sustained workload drew 95.3 mW, of which 69.2 mW was in
the SRAMs and 5.2 mW in the clock, and the static drop was 1.94% (13.6 mV)
on VDD and 1.26% on VSS. In run r20 they were 95.8 mW and 1.32% (9.2 mV)
on VDD and 1.21% on VSS. Both figures are estimates, because the SRAM
views are typical only.

The power goals are 72 mW at 1.41 GHz and 80 mW at 1.6 GHz, both for the
sign-off command's power at the workload at TT with the SRAM power at full
activity included. Release 3.0 drew 95.8 mW (run r20) and 107.2 mW
(run r28). At 1.41 GHz 69.2 mW of that was in the SRAMs: 18 mW that the
sign-off limits add at full activity (2 mW per 256x128 and 1 mW per
256x32 instance) and 51.2 mW from the SRAM views, of which about 49 mW
was clock pin energy. Release 4.0 gates the SRAM clocks to meet the
goals.

11.1 SRAM Clock Gating
----------------------

The kit's views of ``fakeram_256x128`` and ``fakeram7_256x32`` charge
1.345 pJ on every rise and every fall of the clock pin, whatever ce_in is,
or 2.69 pJ a cycle. A macro clocked in every cycle draws 3.79 mW at its
clock pin at 1.41 GHz and 4.30 mW at 1.6 GHz, and all 13 draw 49.3 and
56.0 mW. With the macro clock gates of section 6 a macro is charged only in
the cycles that access it.

The accesses were measured on the RTL run of the testbench's workload
(seed 1) by counting the rising edges of each macro's gated clock. The
window runs from the first accepted element (cycle 527) to the end of the
run, 120,034 cycles that hold three measurements, and the counts were the
same in each SRAM of a set. They are given in the following table, per
instance.

================  =================  ============  ===============  ======
Set               Instances          In window     Per measurement  Edges
================  =================  ============  ===============  ======
Antenna buffers   ``u_ant_mem0..3``  6,732         2,244            5.61%
Transform set A   ``u_bank_a0..3``   30,720        10,240           25.59%
Transform set B   ``u_bank_b0..3``   30,720        10,240           25.59%
Power profile     ``u_pow_mem``      5,680         1,893 (mean)     4.73%
================  =================  ============  ===============  ======

The last column is the share of the clock's rising edges that reach the
macro. An antenna buffer is written once (204 words) and read ten times
per measurement (the IFFT's first pass, eight zoom rounds and the final
pass). A transform bank takes 256 accesses in each of the ten passes of
each antenna. The power profile is written 1,024 times per measurement and
read by power accumulation and the detector, whose reads vary with the
symbol. Over all 13 macros the gated clocks carry 278,368 edges in the
window, 2.32 macros' worth, or 17.8% of the edges of an ungated clock.

The clock pin power of each set is given in the following table.

================  ===============  =============  ===============  =============
Set (mW)          1.41 GHz, every  1.41 GHz,      1.6 GHz, every   1.6 GHz,
                  cycle            gated          cycle            gated
================  ===============  =============  ===============  =============
Antenna buffers   15.17            0.85           17.22            0.97
Transform set A   15.17            3.88           17.22            4.41
Transform set B   15.17            3.88           17.22            4.41
Power profile     3.79             0.18           4.30             0.20
All 13            49.31            8.80           55.95            9.98
================  ===============  =============  ===============  =============

The 13 macro gates draw less than the 13 pin buffers that they replace
(about 0.2 mW with the charge of their input pins, against about 0.3 mW,
at 1.41 GHz in the kit's TT views), and that difference is left out of the
estimate below.

11.2 Power Estimate
-------------------

The power at the workload is estimated in the following table from the
release 3.0 figures, with only the SRAM clock pin energy changed.

==========================================  =============  =============
Item (mW, TT, workload)                     1.41 GHz       1.6 GHz
==========================================  =============  =============
Release 3.0, signed off                     95.8 (r20)     107.2 (r28)
SRAM clock pins, every cycle                49.3           56.0
SRAM clock pins, gated                      8.8            10.0
Release 4.0, estimate                       55.3           61.2
Goal                                        72             80
Margin                                      16.7           18.8
==========================================  =============  =============

The saving rests on the kit's SRAM model, which charges its clock energy on
every edge. A compiled SRAM's idle edge costs less than an access, and on a
production memory the saving is smaller. The figures are estimates, because
the SRAM views are typical only. The 18 mW that the sign-off limits add for
the SRAMs at full activity is constant and does not fall with gating.

The logic's own power is left as it is in this release. In run r15
(``make power-groups``) the lanes drew about 14.3 mW and the clock tree
5.3 mW. No other power change is planned, because with gating the
estimate meets both goals with more than 16 mW to spare. The built
figures of both grades are given in the run records.

12 Detector Limitation
======================

The detector's threshold is relative to the noise floor alone. With 816
elements in 1,024 bins a strong path has sidelobes at about -28 dB ten bins
away, so at a high signal-to-noise ratio the earliest bin above the
threshold can be a sidelobe ahead of the true peak, and the reported delay
is then early by up to tens of bins. The model has the same behaviour, so
bit-exact checks cannot find it. The detector is kept as the statement of
work defines it, and the range in which the reported delay is within one bin
of the true delay, with the share of channels that still miss at its ends,
is measured with the model.

The sweep (``model/detector_sweep.py``) draws 40 channels at each
signal-to-noise ratio from -20 dB to +12 dB per element, in steps of 2 dB.
Each channel has a random sequence configuration, one path of amplitude
1,000 at a random fractional delay from -100 to 600 bins (modulo 1,024),
random antenna phases and white Gaussian noise. The detector runs with the
default window (start 640, 128 bins) at every factor in the tables. A
result counts as a hit when T* and 8 tau differ by at most 8 modulo 8,192,
with tau the true delay in bins. A second sweep of 20 channels adds a path
6 dB stronger and 6 bins later, and counts a hit against the earlier path.

The share of channels with a hit is given in the following table, in
percent, for one path.

======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Factor  -20  -18  -16  -14  -12  -10  -8   -6   -4   -2   0    2    4    6    8    10   12
======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
2.00    0    10   2    5    7    0    5    0    5    2    2    0    2    0    2    5    2
3.00    37   55   47   50   40   60   40   42   35   32   17   2    2    0    2    5    2
4.00    95   100  95   95   95   95   90   97   85   87   80   30   7    0    2    5    2
6.00    82   100  100  100  100  100  100  100  100  97   100  77   50   7    2    5    2
8.00    37   95   100  100  100  100  100  100  100  97   100  100  85   17   7    5    2
10.00   5    67   100  100  100  100  100  100  100  100  100  100  95   55   15   7    2
12.00   0    45   90   100  100  100  100  100  100  100  100  100  100  85   35   17   2
15.94   0    10   65   100  100  100  100  100  100  100  100  100  100  97   70   27   7
======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Below the range the misses are mostly no detections at high factors and
early reports at low factors, where noise crosses the threshold first.
Above it nearly every miss is an early report on a sidelobe. The widest
span in which every channel was a hit is given for each factor in the
following table.

======  ======================  ===============================
Factor  One path                Two paths (earlier path)
======  ======================  ===============================
2.00    none                    none
3.00    none                    none
4.00    -18 dB only             -14 to -12 dB
6.00    -18 to -4 dB            -14 to -6 dB
8.00    -16 to -4 dB            -14 to -4 dB
10.00   -16 to +2 dB            -14 to -2 dB
12.00   -14 to +4 dB            -14 to -2 dB
15.94   -14 to +4 dB            -14 to -2 dB
======  ======================  ===============================

The stated range is therefore a factor of 8.0 (``FACTOR`` = 0x80) with the
default window and a signal-to-noise ratio from -16 dB to -4 dB per element.
In it the reported delay is within one bin of the true delay in all but
about 1 in 4,400 channels at -16 dB and 1 in 8,000 at -4 dB, and in every
one of 4,000 channels at each point from -14 to -6 dB (run r39, 48,000
channels at each end, drawn as the sweep draws them). At -16 dB noise can
keep every bin below the threshold, so no path is detected. Each path so
missed lay near the midpoint between two bins, where its power is split
between them. At -4 dB a path about 1 to 3.2 bins before bin 0 can be
reported late, at the lobe that wraps into bins 0 to 2, because the scan
starts at bin 0. The testbench checks the reported delay against the true
synthetic delay only inside this range. The reset value of ``FACTOR`` is
8.0 for this reason, because at 4.0 only one point of the sweep had every
channel within one bin.

The round half up of every sum branch of the IFFT adds a small positive
bias that collects near bin 0. In a model run on noise alone with a standard
deviation of 20 per component, bins 0 to 2 held powers of 32 to 42 while
the median of the bins from 3 up was 2. Where the threshold is below that level
the first bin above it is near bin 0, whatever the true delay.

13 The 1.6 GHz Grade
====================

13.1 Scope
----------

The 1.6 GHz grade (srspm_fast) is a second layout of the macro for the
SoC's faster part, at a clk_core period of 625 ps. It carries the
function of release 2.0, that is the RTL with the change of CFG_STATUS[1]
(srspm: Interface, section 4.6) applied as a patch and synthesized. The
1.41 GHz grade carries that bit on spare cells in the metal layers alone
(srspm: Integration Notes, section 10). The outline (die 271.08 x
135.54 um), the pins and their order, the floorplan, the power grid and
the spare-cell pattern are those of the 1.41 GHz grade, so the grade is a
drop-in for it. The top module is ``srspm`` in both grades, and no RTL
change is planned, so that both remain one design.

The limits of the two grades differ only in the items of the following
table. All other limits of this specification apply to both.

==========================  ===============  ===============
Item                        1.41 GHz grade   1.6 GHz grade
==========================  ===============  ===============
clk_core period             709.2 ps         625 ps
Setup uncertainty (3%)      21.3 ps          18.8 ps
Power at the workload, TT   72 mW            80 mW
==========================  ===============  ===============

The constraints derive the setup uncertainty as 3% of the period rounded
up to 0.1 ps, which gives 18.8 ps for the 18.75 ps of the limit.

13.2 Register to Register
-------------------------

Each flop becomes the scan flop SDFHx1 at the scan swap. Its figures in
the kit's SS libraries are given in the following table, in ps, at a
clock slew of 30 ps (the clock pins of run r20 had 33.2 ps), a D slew of
40 ps and 2.88 fF on QN. Each is the worse of rise and fall, and the setup
is the largest of the D arcs. The last column is the delay of a NAND2x1
at a 30 ps input slew and 2.88 fF, the mean of its four arcs, which is
used to count the logic depth in gates.

=======  ===========  =====  ========  =======
Flavour  Clock to QN  Setup  Overhead  NAND2x1
=======  ===========  =====  ========  =======
RVT      102.1        35.3   137.4     32.0
LVT      75.2         27.6   102.8     25.1
SLVT     60.6         21.2   81.8      20.6
=======  ===========  =====  ========  =======

The register-to-register budget at 625 ps is derived in the following
table beside that of section 10.1, with the 5% derate applied to the
whole path as there.

=============================  ========  ========
Item (ps)                      709.2 ps  625 ps
=============================  ========  ========
Period                         709.2     625.0
Setup uncertainty (3%)         21.3      18.8
Available                      687.9     606.2
Path at 5% derate              655.1     577.3
Logic between RVT flops        517.7     439.9
Logic between LVT flops        552.3     474.5
Logic between SLVT flops       573.3     495.5
NAND2x1 stages, RVT            16        13
NAND2x1 stages, LVT            22        18
NAND2x1 stages, SLVT           27        24
=============================  ========  ========

Section 10.1 counts about 80 ps for the flop, which is the SLVT flop's
figure. The flops of the 1.41 GHz grade are mostly RVT and take
137.4 ps. The shorter period takes 77.8 ps off the path. LVT and SLVT
flops recover 34.6 and 55.6 ps of it, and the rest comes from the
cells, since an LVT gate is about 22% faster than the RVT gate of the
same footprint and an SLVT gate about 18% faster than the LVT one. A path
that filled the RVT budget at 709.2 ps (517.7 ps of logic) needs about
406 ps in LVT cells, within the 474.5 ps that LVT flops leave at 625 ps.

13.3 SRAMs
----------

The SRAM budgets at 625 ps follow from the figures of section 10.3 in the
following table. The SRAM views are typical only, and all figures here
are estimates. The lead is the time by which an SRAM clock pin arrives
ahead of the registers that it shares data with, and an input path runs
from the register's clock pin, with its clock to output, to the SRAM pin.

=====================================  ============  ============
Item (ps)                              709.2 ps      625 ps
=====================================  ============  ============
Period less setup uncertainty          687.9         606.2
Read, clock to output at 10% derate    240           240
Read, wire and register setup          about 30      about 30
Read, left at a lead of zero           about 418     about 336
Lead through the macro gate, estimate  +12 to +63    +12 to +63
Read, left at the least lead           about 430     about 348
Input pin setup                        50            50
Input path at the largest lead         575           493
ce_in to the macro gate (10.4)         about 490     about 410
=====================================  ============  ============

A lead adds to the time of the read path and takes from that of the input
paths, whose 50 ps of hold it eases. In run r20 the leads were 43 ps at
most. The macro clock gate that replaces the pin buffer in release 4.0 is
the LVT ICGx8DC in both grades, and it clocks the SRAM about 15 to 20 ps
earlier at SS than the buffer did (section 10.3), so the leads rise by
that much. The input pins' hold is met by LVT hold buffers (section 13.8).
The select that feeds the lanes from the four antenna buffers starts at
the wrappers' read registers and is timed as a register-to-register path
(section 13.2).

13.4 Ports
----------

The time left inside the macro at 625 ps is derived in the following
table as in section 10.2, with the figure of the 1.41 GHz grade beside
it.

=================  ==========  ===========================  ========  ========
Ports              Budget      Inside the macro             625 ps    709.2 ps
=================  ==========  ===========================  ========  ========
s_axis\_           280 ps      625 - 280 - 18.8             326.2     408
m_axis\_           320 ps      625 - 320 - 18.8             286.2     368
pt_in\_, pt_out\_  390 ps      625 - 390 - 18.8             216.2     298
ring\_             4 ns        10,000 - 4,000 - 300         5,700     5,700
scan\_ (shift)     4 ns        10,000 - 4,000 - 300         5,700     5,700
=================  ==========  ===========================  ========  ========

The figures count from the mean clock arrival at the registers. An input
loses its register's offset from the mean where the register is early,
and an output where it is late, up to the 30 ps of section 9.5, which
leaves the pass-through 186.2 ps at worst. In run r13 the pt_in_valid
path took about 242 ps, six of its nine stages being hold buffers, which
would not fit. Hold buffering at these inputs is therefore limited by the
setup room rule of section 13.8.

A clock gate enable fed from a port has less time. The west pass-through
stage's data flops sit behind a gate enabled by pt_in_valid (section 8).
The gate drives a local tree of three to four levels to its 513 flops.
Because the tree builder balances those flops to the mean, the gate's
clock arrives about 155 ps ahead of it. The budget of this enable is
derived in the following table.

==============================================  ==============
Item                                            ps
==============================================  ==============
Input budget after the mean clock arrival       216.2
Gate clock ahead of the mean (run r23)          about 155
Left for the input path and the enable setup    about 61
Enable setup of ICGx1 at SS, RVT                59 to 64
Enable setup of ICGx1 at SS, LVT                42 to 50
Enable setup of ICGx1 at SS, SLVT               34 to 43
Slack at sign-off with the RVT gate (run r23)   -24.1
Slack expected with the SLVT gate               about -3 to +1
==============================================  ==============

The clock gates of the grade take the SLVT flavour of the same
footprint, whose enable setup is about 20 to 25 ps shorter than that of
RVT, and the swap moves no cell. Against the -24.1 ps of run r23 that
leaves the enable at about zero. If the sign-off slack stays under 5 ps
after the swap, the west gate's local tree is built one level shallower,
which takes the gate's clock later by about one buffer delay (25 ps at
SS) while its flops stay at the mean.

As built, the gate alone in its strip was hung by the tree builder on a
distant leaf, whose long wire gave its clock pin a 97 ps slew. Split into
four copies of 128 flops (run r26), the copies' shallower trees left the
stage's ungated valid flop 44.8 ps after the mean at SS, over the
31.25 ps bar (run r27). The grade therefore keeps the single gate and
gives it an LVT clock buffer (BUFx4) of its own beside it before the tree
is built, which the tree builder balances like the gate. The gate's clock
pin then lies 104.9 ps ahead of the mean at SS, the stage's flops
11.7 ps after it, and the enable path meets setup (section 13.9).

13.5 Paths That Miss at 625 ps
------------------------------

An endpoint of run r20 misses at 625 ps, if nothing else changes, when
its setup slack at SS is under 81.7 ps, because the period falls by
84.2 ps and the uncertainty by 2.5 ps. Of 26,720 setup endpoints, 2,059
do, as the following table gives.

==================  =========  ==================
r20 slack (ps)      Endpoints  Slack at 625 ps
==================  =========  ==================
under 20            11         under -61.7
20 to 40            298        -61.7 to -41.7
40 to 60            803        -41.7 to -21.7
60 to 81.7          947        -21.7 to 0
81.7 to 120         2,048      0 to +38.3
==================  =========  ==================

The 2,059 endpoints fall into the groups of the following table. The
last column gives the result of the sign-off slack check on the grade's
first layout (run r23).

======================  =========  ========================================  ====
Group                   Endpoints  Paths                                     r23
======================  =========  ========================================  ====
Zoom lanes              796        accumulators, multipliers, phase inside   met
                                   each lane
IFFT                    about 330  twiddle products (twiddle_cos/sin to      met
                                   re/im_cos/sin), result rounding,
                                   twiddle index, bank addresses
Pass-through inputs     151        pt_in_data to u_pt_west.data_q            met
Power accumulation      about 150  u_pacc previous value to pw_wdata, bin    met
                                   to re/im partial products, total
CORDIC                  about 150  shift to component, x to y and y to x,    met
                                   phase, partial products
Sequence to correlator  about 150  u_seq.ref_cos/sin/data to                 met
                                   u_corr.n_low/middle/high, m_product
Detector                about 80   first_bin to peak_value and peak_bin,     met
                                   noise_floor by factor products
Ingest                  about 40   skid_count to win_start, factor,          met
                                   seq_group to sequence step and residue
Zoom control            about 25   delay_base to lane_delay,                 met
                                   candidate_power to best_delay and
                                   best_power
Others                  about 190  remainder of the 2,059                    met
======================  =========  ========================================  ====

Every group is closed by the same measures: synthesis at 625 ps with LVT
and SLVT cells, repair in the layout with SLVT allowed under the cap
(section 13.6), and for the ports the measures of section 13.4. The
sequencer's paths into the correlator also carry the clock branch loss of
section 13.7. The trial syntheses of the release 2.0 RTL at SS are given
in the following table, with that of the 1.41 GHz grade for comparison.

==========  ========  ======  ===============  =========
Flavours    Period    Cells   SLVT cells       Cell area
==========  ========  ======  ===============  =========
LVT, RVT    709.2 ps  71,381  0                9,603 um²
LVT         625 ps    70,235  0                9,573 um²
LVT, SLVT   625 ps    67,636  14,765 (21.8%)   9,291 um²
==========  ========  ======  ===============  =========

At 625 ps the LVT synthesis missed by an estimated 50 ps, worst at the
pt_out ports, and the LVT and SLVT synthesis by an estimated 8 ps (1.2%
of the period). The grade is therefore synthesized with LVT and SLVT, and
the layout closes the rest. In run r23 placement ended with a worst slack
of +7.1 ps against a setup margin of 15 ps, and its repair returned
10,934 cells with slack to RVT. The sign-off slack check of that layout
met setup at every endpoint but the west gate's enable of section 13.4
(-24.1 ps), and met hold and the electrical limits.

If paths remain that only an RTL change would close, the paths and the
change that would close them are recorded with the grade's runs, and the
miss is listed with its best figure.

13.6 Vt Plan
------------

LVT is unrestricted, and SLVT is held to 25% of the cells, which
``scripts/slvt_share.py`` checks on the final DEF. The flavours that each
kind of cell may take are given in the following table.

====================  ==============  ============================================
Cells                 Flavours        Rule
====================  ==============  ============================================
Logic of synthesis    LVT, SLVT       RVT is barred, except the clock gate cell
                                      that the RTL instantiates
Flops                 LVT, SLVT       as synthesis maps them (11,511 LVT and
                                      1,152 SLVT)
Logic repaired        LVT, SLVT, RVT  SLVT is allowed, and cells with slack can
                                      return to RVT to save leakage
Clock tree buffers    LVT             as in the 1.41 GHz grade
Clock gates           SLVT            same footprint as the RTL's cell, except
                                      the west stage's gate (section 13.7)
SRAM macro gates      LVT             ICGx8DC, as in the 1.41 GHz grade
                                      (section 10.3)
Hold buffers          LVT             the routing ECO's BUFx2; the repairs after
                                      the clock tree add no RVT buffer
                                      (section 13.8)
====================  ==============  ============================================

Every repair stage ends by returning the SLVT cells with the most slack
to LVT while the share is over the cap. SLVT is expected to go first to
the lane accumulator loop, which section 10.1 names as the limit of the
clock under the cap.

Synthesis gives 21.8% SLVT. The layout is expected to end at about 15 to
20%, because repair returns cells with slack to RVT and the clock tree and
hold buffers add cells of other flavours. The cell counts are given in the
following table against the final layout of the 1.41 GHz grade.

=============  =============  ==========================
Item           1.41 GHz, r20  1.6 GHz, r23 placement
=============  =============  ==========================
LVT cells      27,714         26,952
RVT cells      57,468         35,642
SLVT cells     0              10,591 (14.5%)
All cells      85,182         73,185
=============  =============  ==========================

At TT each step from RVT to LVT to SLVT raises a cell's leakage about
ten times (NAND2x1: 0.11, 1.04 and 10.4 nW). Of the 1.715 mW of leakage
in run r20, the SRAMs take 1.676 mW (13 x 128.9 uW in their typical
views) and the standard cells about 0.04 mW. Weighted by those factors,
the counts of r23's placement leak about four times as much as r20's
cells, and a final share of 20% about six times. The grade is therefore
expected to leak about 1.8 to 1.9 mW, more than the 1.41 GHz grade because
it has SLVT cells and no RVT majority. The figures are estimates, and the
measured share, counts and leakage of the final layout are given in the
grade's run records.

13.7 Clock Plan
---------------

The clock plan starts from the insertion of run r20 at SS by sink group
(section 9.5), summarized in the following table.

==================================  ==========================================
Item (run r20)                      Value
==================================  ==========================================
Mean arrival at the flops           325.7 ps SS, 247.0 ps TT, 203.3 ps FF
Skew                                64.2 ps
Port registers from the mean        21.7 ps SS, 22.2 ps FF
Clock pin slew                      33.2 ps
Gated and ungated flop means        5.3 ps apart
Clock gate clock pins               spread over 167 ps
Sequencer's branch                  14.9 ps after the mean
SRAM clock pins                     at most 43 ps ahead of their read
                                    registers
==================================  ==========================================

The grade keeps the clock structure of section 9.5. The tree builder
balances the flops behind each gate with the free flops, not the gates'
clock pins, under the same 10 ps skew bound as the 1.41 GHz grade.
Port registers must lie within 30 ps of the mean at SS and FF. The
sign-off bar falls to 31.25 ps (5% of 625 ps), which leaves only 1.25 ps
between the two, against 5.5 ps at 709.2 ps.

The sequencer's branch lay 14.9 ps late in run r20 and cost about 12 ps
on the worst path at 709.2 ps, from the sequence generator into the
correlator. At 625 ps the same loss is 1.9% of the period. The grade
takes it from the room that synthesis with LVT and SLVT gives that group,
and ``make clock-insertion`` gives the branch's figure for each layout.

Each SRAM is clocked through the LVT ICGx8DC macro clock gate of section
10.3, as in the 1.41 GHz grade. The gate clocks the SRAM about 15 to 20 ps
earlier at SS than the former pin buffer did, the lead is estimated at
about 12 to 63 ps at SS, and the input paths keep at least 493 ps (section
13.3). ``make clock-insertion`` gives the built arrivals in the run
records.

13.8 Hold Plan
--------------

Hold is checked at FF with 8 ps of uncertainty, as in the 1.41 GHz grade,
whose hold at FF was +3.4 ps in run r20. The grade repairs hold to the
margins of the following table from its first layout. The routing ECO's
register margin was 5 ps up to run r28 and is 8 ps from release 4.0, as in
the 1.41 GHz grade (section 10.5).

====================  ===========================  ==========  ===========
Stage                 Parasitics                   Registers   SRAM inputs
====================  ===========================  ==========  ===========
Clock tree            placement estimate           10 ps       10 ps
Routing ECO           extracted, routed layout     8 ps        14 ps
====================  ===========================  ==========  ===========

Sign-off read hold about 2 ps below the flow at the pass-through inputs and
about 10 ps below it at the SRAM inputs (runs r15 and r20), and the margins
of the routing ECO cover that gap. A hold buffer (BUFx2, RVT) adds about
17 ps at FF and costs about 32 ps at SS at a 20 ps slew and 1.44 fF. Hold
buffering is therefore held back at any endpoint whose setup at SS has less
than 60 ps of room, to avoid trading a hold miss for a setup miss at the
pass-through inputs and clock gate enables.

As built, an RVT hold buffer cost about 2.7 times at SS what it added at
FF, and at the pass-through inputs that cost came out of the 216 ps port
budget. The grade's repairs after the clock tree therefore add no RVT
buffer, and the routing ECO's hold buffer is the LVT BUFx2, which costs
less at SS for each ps that it adds at FF. With it the room rule was
lowered to 30 ps (run r26), so that the ECO could still reach the
pass-through inputs. From release 4.0 the 1.41 GHz grade repairs with the
same cells (section 10.5), and the grades differ only in the room rule,
30 ps here and 60 ps there.

The number of hold endpoints under 5 ps at FF after sign-off is given for
both grades in section 13.9 and in the run records.

13.9 Results
------------

The grade is signed off by run r28: the layout built by ``make fast`` with
the settings of ``flow/fast.tcl`` passed the whole sign-off run at 625 ps,
and every own check passed on it. Its figures are given in the following
table against the 1.41 GHz grade's base layout (run r20, or r21 for its
ECO where stated).

=================================  ======================  ======================
Item                               1.41 GHz grade          1.6 GHz grade (r28)
=================================  ======================  ======================
Setup at SS                        +12.4 ps                +15.3 ps
Hold at FF                         +3.4 ps (+3.6 ECO)      +4.9 ps
Hold endpoints under 5 ps at FF    94 (73 ECO)             2
Port register skew at SS           21.7 ps                 22.1 ps (26.3 at FF)
Throughput, routed netlist         39,975 cycles           39,975 cycles
Measurement interval               28.35 us                24.98 us
Power at the workload, TT          95.8 mW                 107.2 mW
Leakage at TT                      1.715 mW                1.897 mW
Leakage of the standard cells      about 0.04 mW           0.221 mW
Static IR drop, VDD / VSS          1.32% / 1.21%           1.13% / 1.40%
Cells                              85,182                  84,158
LVT / RVT / SLVT cells             27,714 / 57,468 / 0     32,177 / 37,377 /
                                                           14,604 (17.35%)
Cell area                          12,146.5 um²            11,977.4 um²
Utilization with spares            63.34%                  62.86%
Densest region                     55.0%                   56.9% (south band
                                                           centre)
=================================  ======================  ======================

The throughput is that of the workload in the gate simulation of the
sign-off run on the routed netlist. The leakage is the sign-off command's
power run at TT, summed by flavour from its instance table for the grade;
the SRAMs take 1.676 mW of it in both grades. The worst setup path is
the west gate's enable (section 13.4), and the two hold endpoints under
5 ps are west pass-through data inputs (pt_in_data[465] at +4.9 ps and
pt_in_data[412] at +5.0 ps). The power rises by 11.4 mW (12%) against a
clock rate 13.5% higher, and the leakage by 0.18 mW, within the estimate
of section 13.6.

The zoom lanes were placed by the placer without a fence, as in the
1.41 GHz grade (section 9.2). At 625 ps the two paths that could call for
a fence were read from the sign-off run: each lane's accumulator loop
had at least +44.9 ps at SS, and the antenna buffer reads +249.2 ps into
their read registers, +83.1 ps from there to the lane select and
+335.8 ps from the select into the lanes. Neither binds, so the lanes are
left where the placer puts them: lanes 0 and 1 in the south band centre,
lane 2 mostly in lane channel 0 and lane 3 in lane channel 1 and the
stream gap (``scripts/region_density.py --unit``, run r28). The worst
endpoint inside a lane had +21.7 ps, a multiplier stage of lane 2.
