.. ============================================================================
.. spec.rst    CONGA-DDM functional and physical specification
.. ============================================================================

==========================================
CONGA-DDM Delay-Doppler Map Processor
==========================================

1. Overview
===========

CONGA-DDM is the delay-Doppler map (DDM) processor of a spaceborne GNSS
reflectometry receiver. It tracks eight GPS L1 C/A transmitters on the zenith
antenna, rebuilds the code and navigation bits of four of them at the delay
of the specular point, correlates the nadir samples against these replicas in
a 4 x ``NUM_TAPS`` correlator array, and accumulates one ``NUM_TAPS`` x 8 bin
DDM per selected transmitter and page. The block is one flat sky130hd level
with eight SRAM macros, clocked at 81.84 MHz.

The ports, the configuration ring and the register map are given in the
interface specification. This document gives the processing, bit-exactly,
together with the memories, clocking, floorplan and budgets. The reference
model in ``model/`` follows this document and is the arithmetic reference of
the testbench.

1.1 Parameters
--------------

The block has one size parameter.

=============  =======  ========  =========================================
Parameter      Default  Range     Meaning
=============  =======  ========  =========================================
``NUM_TAPS``   16       16 to 28  Delay taps per transmitter, 4 samples apart
=============  =======  ========  =========================================

1.1.1 Planned size
~~~~~~~~~~~~~~~~~~

The first plan estimated about 38,000 cells. Trial synthesis gave 92,584
cells at 24 taps and 86,442 at 16 taps, with 13,399 flip-flops, so the
flip-flops are on plan and the combinational cells about three times the
estimate. ``NUM_TAPS`` is 16, the accepted value nearest the plan, and the
planned size is 86,442 cells. No unit is padded or cut to move it. The
cells by unit at 16 taps are listed below.

=====================  =======
Unit                   Cells
=====================  =======
Tracking channels      30,050
Correlator rows        11,381
Replica generators     9,567
Loop unit              9,514
Doppler engine         9,001
Settings registers     8,029
Power stage            4,719
Other units            4,181
Total                  86,442
=====================  =======

1.2 Data flow
-------------

Samples enter at the west port, are counted by the time base and go to the
tracking channels (zenith) and the correlator rows (nadir). The loop unit
closes the channel loops once per code period and writes the decided bits
into the bit buffer. The replica generators follow selected channels at a
delay offset and drive the correlator rows. Each row dumps its sums once per
segment, the segment writer stores them, the Doppler engine rotates them into
eight bins and accumulates the coherent sums, and the power stage adds the
squared magnitude of each finished millisecond into the DDM page. The drain
sends finished pages on the AXI4-Stream port.

The units are listed below in data-flow order.

==================  ======  ==================================================
Module              Copies  Function
==================  ======  ==================================================
``fe_port``         1       West port registers, cadence check, AGC
``time_base``       1       Sample, segment, millisecond and page counters
``track_channel``   8       Carrier and code NCOs, C/A code, E/P/L correlators
``ca_gen``          12      C/A code generator with jump to any chip
``loop_unit``       1       Discriminators, loop filters, bit decision
``replica_gen``     4       Delayed code and bit replica, specular carrier
``corr_row``        4       Carrier wipe-off, tapped delay line, correlators
``seg_writer``      1       Segment dumps into the segment buffer
``doppler_engine``  1       Doppler rotation, coherent read-add-write ring
``power_stage``     1       Squared magnitude, DDM read-add-write, pages
``ddm_drain``       1       Reads the idle page into the stream FIFO
``async_fifo``      1       16-word Gray-pointer FIFO, ``clk_core`` to
                            ``clk_pl``
``axis_out``        1       AXI4-Stream master, cut-word fill
``cfg_ring``        1       Ring node on ``clk_ring``
``cfg_regs``        1       Register file, settings in effect, status
==================  ======  ==================================================

2. Time base
============

The core clock is five times the nominal sample rate (16.368 Msps), so every
engine has five core cycles per sample. The time base counts accepted
samples, never cycles.

2.1 Accepted samples
--------------------

A sample is accepted when ``fe_valid`` is high in a cycle in which the core
is out of reset, ``RUN`` is set and at least five cycles have passed since the
previous accepted sample (the previous one in cycle *c*, this one in cycle
*c* + 5 or later). A valid that comes earlier is dropped and counted in
``CADENCE_ERRORS``. Samples before ``RUN`` is set are ignored and not
counted.

The accepted samples are numbered *s* = 0, 1, 2, ... from the first sample
after ``RUN`` is set. The counters below follow from *s*.

=====================  ===============================================  ==================
Quantity               Definition                                       Range
=====================  ===============================================  ==================
Segment number *n*     floor(*s* / 1023)                                0 and up
Segment index *q*      *n* mod 16                                       0 to 15
Millisecond *M*        floor(*s* / 16368)                               0 and up
Millisecond boundary   first sample of millisecond *M*                  *s* mod 16368 = 0
Look in page *L*       Milliseconds since the page start (section 7.3)  0 to ``LOOKS`` - 1
=====================  ===============================================  ==================

2.2 Sample coding
-----------------

Each antenna sample is a complex pair of 2-bit values. Bit 1 is the sign
(1 is negative) and bit 0 the magnitude (1 is 3, 0 is 1), so a component
takes the values -3, -1, +1 and +3.

2.3 Carrier table
-----------------

Every carrier wipe-off, in the channels and in the correlator rows, uses the
same 8-phase table, indexed by the top three bits *p* of a 32-bit phase. The
phases are centred in their octants, and the amplitude is chosen so that
\|cos\| + \|sin\| is at most 4.

======  ===  ===  ===  ===  ===  ===  ===  ===
*p*     0    1    2    3    4    5    6    7
======  ===  ===  ===  ===  ===  ===  ===  ===
C8[p]   3    1    -1   -3   -3   -1   1    3
S8[p]   1    3    3    1    -1   -3   -3   -1
======  ===  ===  ===  ===  ===  ===  ===  ===

A sample (*I*, *Q*) is mixed down as

    I' = I * C8[p] + Q * S8[p]

    Q' = Q * C8[p] - I * S8[p]

so \|I'\| and \|Q'\| are at most 3 x 4 = 12. After mixing, the carrier phase
advances by the carrier word: theta(s+1) = theta(s) + word (mod 2^32).

2.4 C/A code
------------

The C/A code is the standard GPS L1 Gold code of 1,023 chips (G1 = 1 + x^3 +
x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both starting at all ones,
with the usual G2 phase selector pairs for PRN 1 to 32). ``CA(prn, i)`` is the
code bit of chip *i*. A code bit 0 is taken as +1 and 1 as -1, and the same
mapping applies to a code bit exclusive-ORed with a navigation bit.

``ca_gen`` steps G1 and G2 one chip at a time, and jumps to any chip index
in five cycles by ten constant GF(2) matrix products (two a cycle) applied to
the all-ones start state. Channels jump at start, replicas whenever their
offset or channel changes.

3. Tracking channels
====================

3.1 Channel state
-----------------

A running channel holds a code phase phi = (*m*, *i*, *f*), where *m* is the
epoch count (mod 1024), *i* the chip index (0 to 1022) and *f* a 32-bit chip
fraction, a carrier phase theta (32 bits), a code word and a carrier word.

A channel starts at sample 0 if it is enabled when ``RUN`` is set, and
otherwise at the first millisecond boundary after ``CH_CTRL`` is written
while running. A write that clears the enable stops the channel at that
boundary. At its start sample the channel takes

* *m* = 0, *i* = ``CH_PHASE.chip``, *f* = ``CH_PHASE.frac`` x 2^10,
* theta = 0, carrier word = ``CH_CARR``, code word = ``CH_CODE``,
* loop integrators 0, and no decided bits (section 4.3),
* the PRN and the loop bit from ``CH_CTRL``, held until the next start.

A channel that has never started counts as PRN 1 with phase (0, 0, 0).

A stopped or never started channel has phi = (0, 0, 0) and makes no dumps.

A start or a stop drops a dump of the channel that has not yet been served
(section 4.1). A start also drops the results of a served dump that have
not yet taken effect, although ``CH_PROMPT`` still takes its IP and QP.
After a stop such results still take effect. A stop keeps N, B and D
(section 4.3).

3.2 Per sample
--------------

For every accepted sample *s* of a running channel:

1. The early chip is e(s) = CA(prn, i(s)) as +/-1. The early epoch flag
   is set when i(s) = 0 was reached by a step from chip 1022; it is never
   set at the start sample.
2. Prompt and late chips and the prompt epoch flag are the early ones delayed
   by 8 and 16 samples (half a chip and one chip at the nominal code rate).
   The delay line holds +1 chips and clear flags at the start.
3. The zenith sample is mixed with theta(s) as in section 2.3.
4. The six products I'e, Q'e, I'p, Q'p, I'l, Q'l are added into 19-bit
   signed accumulators. When the prompt epoch flag is set, the sums so far
   are first moved to the dump registers and the accumulators restart with
   this sample's products.
5. The code phase advances: (*f*, carry) = *f* + code word; on a carry, *i*
   steps by one, and from 1022 it wraps to 0 and *m* steps by one (mod
   1024). The carrier phase advances by the carrier word.

The dumps are numbered 0, 1, 2, ... from the start, and dump *k* closes the
prompt period of epoch *k*. Note that the code phase phi is the early
phase, which leads the prompt chip by 8 samples.

3.3 Widths
----------

A product is at most 12 in magnitude. At the nominal code rate a period is
16,368 samples, so a sum is at most 12 x 16,368 = 196,416. The first dump
after a start can cover 16,376 samples, since the prompt trails the start by
8 samples, and reach 196,512. Both need 19 bits with sign (2^18 =
262,144). The sums wrap if one prompt period exceeds
21,845 samples, so the code word must stay above 0x0C00_0000 (a code rate
at least 0.75 times nominal).

4. Loop unit
============

4.1 Service slots
-----------------

The loop unit serves the channels in fixed slots: channel *c* is served at
the samples *s* with *s* mod 8 = *c*. A dump that closes at sample *d* is
served at the first such sample *s* >= *d* + 1. The results (new words, the
bit and the bit-buffer row) take effect from sample *s* + 4.

4.2 Discriminators and filters
------------------------------

For a dump (IE, QE, IP, QP, IL, QL) of channel *c*:

* decided bit b = 1 when IP < 0, else 0,
* carrier error ec = -QP when IP < 0, else QP,
* code error ed = (\|IE\| + \|QE\|) - (\|IL\| + \|QL\|).

When ``CH_CTRL.loop`` is set, the 32-bit integrators and words are updated
with arithmetic right shifts (rounding down) from ``LOOP_GAIN``:

    acc_c = acc_c + (ec >>> KI_C)

    carrier word = CH_CARR + acc_c + (ec >>> KP_C)

    acc_d = acc_d + (ed >>> KI_D)

    code word = CH_CODE + acc_d + (ed >>> KP_D)

All sums wrap at 32 bits. ``CH_CARR``, ``CH_CODE`` and ``LOOP_GAIN`` are
read in the frame of service sample + 3. When the loop is open, the words are set to the
current ``CH_CARR`` and ``CH_CODE`` values and the integrators are left as
they are. ``CH_PROMPT`` keeps the last IP and QP served.

4.3 Bit buffer and decided bits
-------------------------------

The bit of epoch *k* of channel *c* is written into bit *c* of row *k* mod
1024 of the bit buffer, by a read-modify-write, since the macro writes whole
rows. Each channel also keeps its newest decided epoch N, newest bit B and a
count D of decided epochs since its start, saturating at 512. These change at
the same sample as the words (service sample + 4).

5. Replicas and correlator rows
===============================

5.1 Replica settings in effect
------------------------------

Replica *r* (0 to 3) has a channel ``REP_SEL``, a delay offset ``REP_DELAY``
and a specular carrier word ``REP_DOPPLER``. The registers are written
through the ring at any time and take effect at a sample boundary as below.

* Settings written before ``RUN`` is set are in effect from sample 0.
* A write to ``REP_SEL`` while running marks a channel change. The new
  channel, and the offset and Doppler word written last, take effect together
  at the next page start (section 7.3), so that every DDM holds one
  transmitter. An offset or Doppler word that is still pending when
  ``REP_SEL`` is written also waits for that page start.
* Otherwise a new offset or Doppler word takes effect at the next
  millisecond boundary.

5.2 Replica code and bit
------------------------

The replica code phase is the selected channel's phase less the offset:

    phi_r(s) = phi_c(s) - Delta_r(s)

in mixed radix (32-bit fraction, chips mod 1023, epochs mod 1024). The offset
field gives epochs (0 to 63), chips (0 to 1022) and a 16-bit fraction that is
aligned to the top of the 32-bit fraction. The replica chip is CA(prn_c, i_r(s)).

The replica takes a new bit at sample 0, at the first sample of each
replica code period, and at every sample at which a new channel, a new
offset (even one that leaves *m_r* unchanged) or a start or stop of its
channel takes effect. A Doppler-only change takes no bit. An offset equal
to the one in effect is not a new offset, and a channel change to the
channel already followed takes no bit unless it brings a new offset. At
each such sample *t* the replica takes its bit for the epoch, with (N, B, D)
of its channel as in effect at *t*:

* age = (N - *m_r*) mod 1024,
* if D > 0 and age < D, the bit of row *m_r* mod 1024 (a decided epoch),
* otherwise the newest bit B, or 0 if D = 0.

The bit is held until the next such sample. This makes a small offset (under
about 1.1 ms, where the loop unit has not yet decided the bit) use the
newest decided bit of the transmitter. Offsets above 511 epochs are outside
the range. The replica value x_r(s) is the chip exclusive-ORed with the bit,
as +/-1.

5.3 Bit-buffer read slots
-------------------------

All four replicas can reach an epoch on the same sample, so the bit buffer
uses both ports for replica reads. Each replica owns one slot of the
five-cycle sample frame: replicas 0 and 1 read on ports 0 and 1 four cycles
ahead of the sample that uses the bit, and replicas 2 and 3 three cycles
ahead, with the exclusive-OR merged into the capture register. The loop
unit's read-modify-write uses port 0 in the two frame cycles that the
replicas leave free (read in frame cycle 3, write in frame cycle 0). No
request ever waits.

5.4 Correlator rows
-------------------

Row *r* mixes the nadir sample with its own carrier phase theta_r (0 at
sample 0, then advanced by the Doppler word in effect and never reset) as in section 2.3, and
correlates it against the replica through a delay line of ``NUM_TAPS`` taps,
four samples (a quarter chip) apart. Tap *k* sees x_r(s - 4k), with +1 for
samples before sample 0:

    CI[r][k] += I'_n(s) * x_r(s - 4k)

    CQ[r][k] += Q'_n(s) * x_r(s - 4k)

A new offset thus enters at the head of the row at its boundary *B*, and tap
*k* switches at *B* + 4k. The deep taps carry up to 4 x (``NUM_TAPS`` - 1)
samples of the old offset into the new look, which the model reproduces.
The nadir sample is broadcast along the row through balanced pipeline
registers, so every correlator sees its sample and its delayed replica on
the same cycle.

Each segment *n* covers samples 1023 *n* to 1023 *n* + 1022. A correlator
sum is at most 1,023 x 12 = 12,276, which fits 15 bits with sign. At the
segment end the sums move into hold registers that shift to the segment
writer, and the correlators restart.

6. Segment buffer and Doppler engine
====================================

6.1 Segment buffer
------------------

The segment writer stores segment *n* in half *n* mod 2 of the segment
buffer, one word per row and tap, I in bits 31:16 and Q in bits 15:0, each
sign-extended to 16 bits. Each half has a written flag, cleared by reset and
set when all its words are written; the Doppler engine takes a half only
after its flag is set for that segment. The writer has priority on port 0;
a Doppler read that meets a write waits one cycle.

The segment buffer address map is shown below.

=========  =================  ===============================
Bits       Field              Values
=========  =================  ===============================
7          half               *n* mod 2
6:5        row *r*            0 to 3
4:0        tap *k*            0 to ``NUM_TAPS`` - 1
=========  =================  ===============================

6.2 Rotation
------------

The engine forms eight Doppler bins per tap. For bin *b* (0 to 7) and
segment index *q*, the phase index is

    P = ((b - 4) * q * STEP) mod 64

with ``STEP`` = ``DOPPLER_STEP`` as it stands when the engine starts
segment 0 of millisecond *M*. The rows work two samples behind the front
end, so segment 0 is complete once sample 16,368 *M* + 1,024 has been
accepted, and the engine starts it within 300 core cycles after that
sample. ``STEP`` applies to all 16 segments of *M*, and a write that lands
in that window may or may not apply to *M*. The bin offset is
(b - 4) x STEP x 250 Hz, about the specular Doppler of the row. The rotation
table holds C64[P] = round(128 cos(2 pi P / 64)) and
S64[P] = C64[(P - 16) mod 64]. The quarter wave Q[0..16] below gives every
entry by symmetry (C64[P] = Q[P] for P <= 16, -Q[32-P] for P <= 32,
-Q[P-32] for P <= 48, Q[64-P] above).

====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
j     0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15   16
Q[j]  128  127  126  122  118  113  106  99   91   81   71   60   49   37   25   13   0
====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

A segment word (I, Q) is rotated and rounded right by 11 bits (7 for the
table, 4 to keep 16 segments inside 16 bits):

    rI = (I * C64[P] + Q * S64[P] + 1024) >>> 11

    rQ = (Q * C64[P] - I * S64[P] + 1024) >>> 11

Because \|C64\| + \|S64\| <= 182, \|rI\| and \|rQ\| are at most
(12,276 x 182 + 1,024) / 2,048 = 1,091, so 16 segments sum to at most
17,456 and the coherent sums cannot overflow 16 bits.

6.3 Coherent ring
-----------------

For each segment the engine makes 512 updates at 16 taps (``NUM_TAPS`` x 8
x 4), in the order tap, bin, transmitter, so consecutive updates alternate
between the two coherent banks. Transmitter *r* uses bank *r* mod 2 at
address {*r* div 2, tap, bin}. The four segment words of a tap are read once
and held for its 32 updates.

The coherent update is a two-cycle ring on port 0 of its bank. The word read
at edge *n* arrives after the falling edge and is captured at edge *n* + 1
with no logic in front of the register. The sum is formed in the next cycle
from the captured word and the rotated segment, and it is written at edge
*n* + 2. The next read of that bank is at edge *n* + 3, so one address is in
flight per bank and the two banks give two updates every three cycles, 768
cycles a segment at 16 taps (1,344 at 28).

In segment index 0 the word read is the finished one-millisecond sum of the
previous millisecond. It is handed to the power stage from the capture
register, and the rotated segment is written alone. In the first millisecond
after a core reset there is no finished sum: segment 0 is written alone and
nothing is handed on. In the other segments the rotated segment is added to
the word read (16-bit sums, two's complement).

The engine measures the cycles from the first segment-buffer read of each
segment to its last coherent write and keeps the largest in
``ENGINE_CYCLES``. The figure includes the reads that load tap 0 and the
rotation pipeline, so with no read held back by the segment writer it is
776 at 16 taps (1,352 at 28), eight cycles more than the ring alone.

7. Power stage, pages and drain
===============================

7.1 Power
---------

Each finished coherent sum (I, Q) of millisecond *M* gives

    P = (I * I + Q * Q + 256) >> 9

At most P = 2^22, so 1,000 looks sum to under 2^32. In practice \|I\| and
\|Q\| are at most 17,456 (section 6.2), P is at most 1,190,255 and a page
of 1,000 looks at most 1.2 x 10^9.

7.2 DDM update
--------------

DDM bank *r* (``u_ddm0`` to ``u_ddm3``) holds transmitter *r* at address
{page, tap, bin}. The active page is updated with the same two-cycle ring as
the coherent banks. The first look of every page (after reset, after a swap,
after a restart) is written without a read; the other looks add P to the
word read (32-bit). The power stage has priority over the drain on port 0.

7.3 Pages
---------

``LOOKS`` (1 to 1,000, reset value 1,000) is taken at each page start.
Millisecond 0 starts page 0, and a page covers ``LOOKS`` milliseconds, so a
page start is every ``LOOKS``-th millisecond boundary. When the last look of
a page has been added:

* if no page is waiting for the drain, the pages swap: the finished page
  becomes the idle page, waiting for the drain, and ``PAGES_DONE`` counts;
* otherwise the finished page is dropped, ``PAGES_DROPPED`` counts, and the
  same page is restarted with the next look as its first.

7.4 Drain and stream
--------------------

The drain reads the waiting page on port 0 in cycles that the power stage
leaves free, in the order transmitter, tap, bin, through a 16-word
asynchronous FIFO to the AXI4-Stream master. Each DDM is ``NUM_TAPS`` x 8
words, and ``m_axis_tlast`` marks its last word. ``m_axis_tuser`` carries
the transmitter number on every word and a cut flag. The FIFO's read pointer
advances only when a word is accepted on the stream, and the page stops
waiting once the FIFO has been emptied of its last word. Only then may the
next page swap.

8. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer
in its own clock domain. The minimum lengths below cover every clock,
pipeline and handshake that a reset must clear, with all three clocks
running.

================  ==================  ==========================================
Reset             Minimum length      Longest path it must clear
================  ==================  ==========================================
``rst_core_n``    500 ns              Core-in-reset flag into ``clk_ring`` (two
                                      stages at 100 ns) and the FIFO flag into
                                      ``clk_pl``
``rst_pl_n``      200 ns (10 cycles)  Stream-reset flag into ``clk_core`` and
                                      the cleared write pointer back to
                                      ``clk_pl``
``rst_ring_n``    400 ns (4 cycles)   Ring pipeline and handshake request
================  ==================  ==========================================

8.1 Core reset alone
--------------------

All processing state returns to reset: ``RUN`` and the registers are
cleared to their reset values, the time base stops, the written flags of the
segment buffer are cleared, no page waits, and the rest of the page being
drained is abandoned. The next DDM on the stream is transmitter 0 of a new
page. The stream side learns of the core reset through a synchronized flag,
which first stops ``axis_out`` loading from the FIFO and then clears the
FIFO's read side synchronously. The flag crosses into ``clk_pl`` in two
stages and the FIFO write pointer in four, so the read side is cleared
before the cleared pointer arrives and never sees a stale pointer.
``axis_out`` completes the word it holds. It can still load FIFO words at
the two ``clk_pl`` edges that the flag takes to cross, so up to two more
real words follow. If a DDM is then open
on the stream (some of its words sent, not its last), it fills the rest of
that DDM with words of data 0 flagged as cut, carrying the same transmitter
number and ending in ``m_axis_tlast``, so every DDM on the stream has its
full length. The SRAM contents are not cleared and are never read before
they are written again.

8.2 Stream reset alone
----------------------

``rst_pl_n`` drops ``m_axis_tvalid`` at once. The core side learns of it
through a synchronized flag, stops the drain's writes and clears the FIFO's
write side synchronously. If a page is waiting, the drain then restarts at
word 0 of that page; if none is waiting, nothing is sent. A page stops
waiting when the stream takes its last word, which the stream side reports
through a toggle that the stream reset does not clear. The flag crosses
into ``clk_core`` in four stages and the toggle in two, so a page whose
last word was taken before the reset is never sent again, and a page whose
last word was not taken is sent again whole. The read side needs no such
margin after a stream reset: the reset outlasts the flag's crossing and the
clearing of the write side (table above), so the read side leaves reset with
the write pointer already cleared.

8.3 Ring reset alone
--------------------

``rst_ring_n`` clears the ring pipeline and the handshake request only. The
held address, data and read word of the handshake have no reset, so a ring
reset can never make the core apply a cleared word, and tracking and the
configuration in the core are not disturbed.

The node stays in reset for the first two ``clk_ring`` edges after
``rst_ring_n`` rises, and the bytes that arrive at those edges are dropped.
The rest of such a frame is forwarded without its start flag, so it is
neither served by this node nor seen as a frame by the next. A frame must
therefore start at the third edge after the release or later.

8.4 Ring writes during a core reset
-----------------------------------

While the core is in reset, as seen through the synchronized core-in-reset
flag in the ring domain, the ring node refuses every read and write
visibly: the forwarded frame's acknowledge stays clear and its refused bit
is set. The same flag holds the handshake request clear, so refusal and
clearing end together.

9. Memories
===========

The bit buffer uses both ports because up to four replica reads fall due on
one sample. Every other macro uses port 0 only, with port 1 tied inactive.
The macros are shown below.

============  ======================================  =====================
Instance      Macro                                   Use
============  ======================================  =====================
``u_bitbuf``  ``sky130_sram_1kbyte_1rw1r_8x1024_8``   Decided bits
``u_segbuf``  ``sky130_sram_1kbyte_1rw1r_32x256_8``   Segment sums
``u_coh0``    ``sky130_sram_2kbyte_1rw1r_32x512_8``   Coherent, even rows
``u_coh1``    ``sky130_sram_2kbyte_1rw1r_32x512_8``   Coherent, odd rows
``u_ddm0-3``  ``sky130_sram_2kbyte_1rw1r_32x512_8``   DDM pages, one a row
============  ======================================  =====================

The port-0 load per segment (5,115 cycles) at 16 taps is given below.

==================  ====================================  =================
Macro               Accesses                              Cycles busy
==================  ====================================  =================
Segment buffer      64 writes, 64 reads                   128
Each coherent bank  256 read-add-writes                   768
Each DDM bank       128 read-add-writes in segment 0      384, and drain
Bit buffer          8 read-modify-writes a millisecond    2 of every frame
==================  ====================================  =================

Macro read data arrives after the falling edge of the read cycle and is
held only until the next rising edge, so every read is captured at that
edge, with at most one adder in front of it.

10. Clocks, modes and test
==========================

The three clocks are asynchronous to each other.

=============  ==================  =======  ========  ======  ============
Clock          Source              func     shift     Edge    Sinks
=============  ==================  =======  ========  ======  ============
``clk_core``   Chip synthesizer    12.219   40 ns     West    Flip-flops,
                                   ns                         8 macros,
                                                              clock gates
``clk_pl``     Payload computer    20 ns    40 ns     East    Stream side
``clk_ring``   Configuration ring  100 ns   40 ns     North   Ring node
=============  ==================  =======  ========  ======  ============

The crossings are the ring-to-core register handshake (four-phase request
and acknowledge, held address and data), the core-to-ring read word and
core-in-reset flag, and the DDM FIFO (Gray pointers) with its two reset
flags and its page-end toggle.

Clock gates (``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) gate
each channel and each group of about six correlators. A gate's clock arrives
ahead of its registers' clocks by the depth of the tree below it, so the
enable of a channel's gate is formed from registers beside it. The channel
keeps its own copies of the strobe register and of the time base's frame
cycle, ``nxt_zero`` and ``nxt_ms_first``, and the gate stays open while a
dump waits rather than decoding the loop unit's hand-over. Only the
channel's enable and pending settings come from the settings registers.
The restart that a channel sends to the loop unit is formed from a second
copy of the strobe register, stored inverted so that synthesis keeps it
apart, and not from the end of the strobe's fanout tree in the channel.
Full scan uses one
chain set per clock domain (eight ``clk_core`` chains, one ``clk_pl``, one
``clk_ring``), stitched by placement, so no chain crosses a domain. In
``test_mode`` the reset synchronizers pass the reset pins through. The
``shift`` mode holds ``scan_en`` and ``test_mode`` at 1 and runs all three
clocks at 25 MHz.

11. Internal interfaces
=======================

The units meet at the top level, ``rtl/conga_ddm.sv``. The rules below bind
every unit, so that the sample-exact behaviour of sections 2 to 7 holds across
unit boundaries.

11.1 Sample frames
------------------

``sample_strobe`` is high for one cycle for each accepted sample *s*. The
rising edge at the end of that cycle is the sample edge of *s*. Every
per-sample value (the samples, the time-base fields, the settings in effect
and the channel phases) changes at the sample edge of *s* and then describes
sample *s* until the sample edge of *s* + 1. The cycles after the sample edge
are the frame of *s*, numbered by ``frame_cycle`` 0, 1, 2, 3, 4, and held at
4 when the front end leaves a longer gap. At the nominal cadence the strobe
of *s* + 1 is high in frame cycle 4 of *s*.

The time base gives the fields below. The ``cur_`` fields describe sample
*s*; the ``nxt_`` fields describe sample *s* + 1, so that a unit can act on a
boundary at the sample edge itself.

========================  ====================================================
Field                     Meaning
========================  ====================================================
``cur_seg_sample``        *s* mod 1023
``cur_seg_index``         *q* = *n* mod 16
``cur_seg_half``          *n* mod 2
``cur_seg_last``          *s* mod 1023 = 1022
``cur_slot``              *s* mod 8, the loop unit's slot
``cur_ms``                *M*
``cur_ms_first``          *s* mod 16368 = 0
``nxt_zero``              no sample has been accepted since ``RUN`` (the
                          next is sample 0)
``nxt_ms_first``          *s* + 1 starts a millisecond (also true for
                          sample 0)
``next_ms_first``         the value of ``nxt_ms_first`` after the sample edge
                          of *s* + 1, loaded by the channels' own copies
``nxt_page_first``        *s* + 1 starts a page (also true for sample 0)
``prev_ms_valid``         *M* >= 1
``prev_ms_first_look``    millisecond *M* - 1 was the first look of its page
``prev_ms_last_look``     millisecond *M* - 1 was the last look of its page
========================  ====================================================

11.2 Channel and loop outputs
-----------------------------

Each channel gives its code phase (``phase_m``, ``phase_i``, ``phase_f``), its
PRN and a ``jump`` flag (the phase of *s* did not follow from *s* - 1 by one
code step, for example at a start) as per-sample values. The loop unit gives
each channel's newest decided epoch, newest bit and decided count as
per-sample values that change at the sample edge of service sample + 4, and
completes the bit-buffer row write before that edge.

11.3 Settings
-------------

``cfg_regs`` gives the replica settings in effect as per-sample values: it
applies pending values at the sample edge of a boundary sample, using the
``nxt_`` fields. A channel restarts (or stops) at the sample edge of sample 0
if enabled, or of the next millisecond boundary while its ``ch_pending`` flag
is set; ``cfg_regs`` clears the flag at that edge.

11.4 Memory ports
-----------------

The bit buffer's port 0 is driven by the loop unit in frame cycles 0 and 3
only and by replicas 0 and 2 in frame cycles 1 and 2 only; port 1 by replicas
1 and 3 in frame cycles 1 and 2. Each macro read is captured at the first
rising edge after the read edge. The segment buffer's port belongs to the
segment writer, which grants the Doppler engine's reads when it does not
write. The DDM banks' ports belong to the power stage, which grants the
drain's reads when it does not use the bank.

12. Floorplan
=============

The outline is a 3:2 rectangle, wider than tall, sized for a starting
utilization of 46%, where utilization is standard-cell area over the core
area left after the macros and their halos. The macro area is 2.10 mm2 (six
683.1 x 416.5 um banks, one 479.8 x 397.5 um segment buffer and one 455.3 x
446.5 um bit buffer). With 760,915 um2 of standard cells after scan (16 taps, floorplan check
of run ``base``), the die is 2,455.94 x 1,637.44 um.

The six 2 KB macros form an east block of two columns and three tiers:

* The block stands about 10 um inside the north, east and south core edges.
  That margin is a placement blockage, because rows that short get no taps,
  and it lets the port-1 tie-offs on those edges be routed.
* The north tier (``u_ddm0``, ``u_ddm1``) faces south, and the middle
  (``u_ddm2``, ``u_ddm3``) and south (``u_coh0``, ``u_coh1``) tiers face
  north. Channel N (about 125 um) thus serves the four DDM banks with the
  power stage, drain and FIFO, and channel S (about 125 um) the two
  coherent banks with the Doppler engine.
* The three tiers fill 3 x 416.5 + 2 x 125 + 2 x 10 = 1,520 um, and the two
  columns with their 60 um gap 2 x 683.1 + 60 = 1,426 um, which leaves a west
  zone of about 840 um and a routing gap before the west-facing port-0
  pins of ``u_ddm0``, ``u_ddm2`` and ``u_coh0``.

The west zone holds the tracking channels and loop unit in the north, the
replicas and correlator rows (west to east) below them, and the bit buffer
free-standing between the loop unit and the replica heads, with routing on
all four sides for its two ports. The segment buffer sits at the south of the
west zone beside channel S, with the same edge margin. Macros are mirrored,
never rotated, so their met4 pins keep vertical access and their met3 pins
horizontal access. Signals stay on met1 to met4 and cannot cross a macro.

Channels N and S can be reached only through their west mouths and the
column gap, so their cell density is capped at 40% by partial blockages.
Without the cap the placer filled channel N with west-zone logic, whose
routes then needed about 1.5 times the west zone's share of tracks there.

The pins are placed by interface.

======  ==================================================
Edge    Pins
======  ==================================================
West    ``clk_core``, ``rst_core_n``, ``fe_*``
East    ``clk_pl``, ``rst_pl_n``, ``m_axis_*``
North   ``clk_ring``, ``rst_ring_n``, ``ring_*``
South   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
======  ==================================================

The power grid has rails on met1, vertical met4 straps over the standard
cells, and horizontal met5 straps across the whole block, macros included,
whose met4 rings join them. The met5 straps are the supply pins, fed where
they meet the block edges. The static drop limit is 3% per rail at ss with
8 mW in every macro (64 mW) and about 35 mW of logic.

The met4 straps of each supply are 1.6 um wide and 108.56 um apart, four
times the platform's pitch. Each strap reaches the rails of its net through
via stacks whose met2 and met3 pads block routing tracks beside it, so the
pitch is set by routing rather than by drop. Inside the rows a rail carries
its cells' current at most 54 um to a strap, and at the row ends up to
about 109 um. The drop is judged with each met5 strap fed only at its west
and east ends, and includes the drop along the straps.

13. Timing budgets
==================

The budgets below are at the slow corner (ss, 1.60 V, 100 C) with 0.37 ns
setup uncertainty and 5% derates on cells and nets.

The SRAM macros have typical views only. A flat 10% derate does not cover
the slow corner, because the standard cells' own clock-to-output arc
(``dfxtp_1``, mid-table) is 2.11 times slower at ss and 0.64 times as fast
at ff as at typical. The macros are therefore derated by these ratios, late
and early, in every corner, which is stricter than the 10% that sign-off
requires. The typical access from the falling edge is 0.38 to 0.53 ns, or
about 1.12 ns at ss.

=============================  ==========================================
Path                           Budget
=============================  ==========================================
West input to port register    12.219 - 7.94 - 0.37 = 3.91 ns
Port register to west output   3.91 ns, clock-to-output included
SRAM data to register          6.11 - 1.12 access - 0.37 - 0.50 scan-flop
                               setup - 0.25 split-branch derate = 3.87 ns,
                               plus the macro's early offset
Register to SRAM inputs        12.219 - 0.37 - 0.22 setup - offset
Register to register           11.85 ns less derates, about nine gate
                               levels a stage
East ports                     20 - 8.0 - 0.37 = 11.63 ns
North ports                    100 - 45 - 0.37 = 54.63 ns
Crossings and reset inputs     ``set_max_delay`` of 12.0 ns at most
=============================  ==========================================

14. Clock tree and skew schedule
================================

``clk_core`` enters at the west edge. Its insertion delay is at most 3.5 ns,
matched to the front end, and the skew among unscheduled registers is at
most 0.6 ns. Each SRAM clock pin is a scheduled sink with a planned offset,
set from the paths on both sides of the macro: the read data that leaves it
and the address, control and write-data paths into it. An offset bought on
one side comes out of the other. Port registers are never scheduled, because
the west ports leave only 3.9 ns.

The tree is built in three steps. The SRAM clock pins are first taken off
``clk_core`` (``flow/pre_cts.tcl``), so that the tree builder balances only
registers and clock gates. After the tree is built, each SRAM clock pin gets
a ``clkbuf_8`` of its own, fed from the tree buffer whose arrival gives the
planned offset at ss (``flow/post_cts.tcl``). The SDC is then read again, so
that the port budgets count from the built tree, and timing is repaired at
both corners. A clock ECO then works on the tree database at ss with wires
estimated from placement (``flow/clock_eco.tcl``), ahead of the one
detailed route. Each SRAM chain is moved to a tree buffer near its macro,
so that the wire to the clock pin stays short, and trimmed to the planned
offset with delay cells and sizing (``flow/skew_trim.tcl``). A leaf driver whose far register clock
pins see more than 0.20 ns at ss, which stands for the 150 ps clock-pin
limit at tt, is cloned among those pins on the same input net, so that they
keep their latency. Hold buffers must stay under 8% of the standard-cell
area.

An offset is the mean latency of the unscheduled ``clk_core`` registers
minus the latency at the sink, so a positive offset clocks the sink early
and a negative one late. It is a difference of tree delays and shrinks from
ss to ff with the buffer delays, so each offset is planned per corner and
checked at its own corner, within 0.15 ns. The ff plan is the ss plan scaled
by 0.45, the ratio of the ``clkbuf_16`` stage delays at ff and ss.

The rings capture each read word before adding (section 6.3), so most read
paths keep 1.0 ns or more at ss with no offset, and a zero offset lies inside
the window of those sinks with at least 0.38 ns on each side. Two cases
bind. The port-0 read of the bit buffer into the replica value register had
only 0.14 ns at ss on the first routed pass, so ``u_bitbuf`` clk0 is clocked
early, bounded by the hold of the loop write data and the replica address at
ff. The write data from the add ring into the coherent banks is the one path
into a macro that binds on setup, so ``u_coh0`` and ``u_coh1`` are clocked
late, bounded by the hold of the Doppler address and chip select at ff. The
plan below is the content of ``flow/skew_schedule.csv``, which the flow and
the skew check read.

======================================  ==========  ==========  ==================================
Sinks                                   Plan ss     Plan ff     Cause
======================================  ==========  ==========  ==================================
``u_bitbuf`` clk0                       0.50 ns     0.23 ns     Replica read capture (early)
``u_bitbuf`` clk1, ``u_segbuf`` clk0,   0           0           Every path keeps margin
``u_ddm0`` to ``u_ddm3`` clk0
``u_coh0``, ``u_coh1`` clk0             -0.30 ns    -0.14 ns    Write data from the add ring (late)
======================================  ==========  ==========  ==================================
