.. ============================================================================
.. interface.rst    CONGA-DDM ports, ring frames and registers
.. ============================================================================

=================================
CONGA-DDM Interface Specification
=================================

1. Ports
========

The block has four port groups, one on each edge. Every port is registered
at the pin, apart from the clocks, the resets and the test ports.

1.1 West: front end
-------------------

The front end sends one complex sample from each antenna with ``fe_valid``,
every fifth ``clk_core`` cycle.

================  ===  =====  ==================================================
Port              Dir  Width  Function
================  ===  =====  ==================================================
``clk_core``      in   1      Core clock, 81.84 MHz
``rst_core_n``    in   1      Core reset, active low, asynchronous assertion
``fe_valid``      in   1      Sample strobe, one cycle
``fe_zen_i``      in   2      Zenith in-phase sample, {sign, magnitude}
``fe_zen_q``      in   2      Zenith quadrature sample
``fe_nad_i``      in   2      Nadir in-phase sample
``fe_nad_q``      in   2      Nadir quadrature sample
``fe_zen_gain``   out  6      Zenith AGC gain code, reset value 32
``fe_nad_gain``   out  6      Nadir AGC gain code, reset value 32
================  ===  =====  ==================================================

A valid that comes fewer than five cycles after the previous accepted one is
dropped and counted in ``CADENCE_ERRORS``; a longer gap is allowed. While the
core is in reset, or before ``RUN`` is set, samples are ignored.

The AGC counts the magnitude bits of I and Q of each antenna over every
millisecond of accepted samples (0 to 32,736). At each millisecond boundary
after sample 0, a count above 12,000 lowers the gain code by one (not below
0), and a count below 9,000 raises it by one (not above 63). The target is
about one third of the samples at magnitude 3.

1.2 East: payload stream
------------------------

The stream is an AXI4-Stream master on ``clk_pl``.

==================  ===  =====  ================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================
``clk_pl``          in   1      Stream clock, 50 MHz
``rst_pl_n``        in   1      Stream reset, active low, asynchronous assertion
``m_axis_tdata``    out  32     DDM bin power, unsigned
``m_axis_tuser``    out  3      Bits 2:1 transmitter (replica) 0 to 3, bit 0 cut
``m_axis_tvalid``   out  1      Word valid
``m_axis_tlast``    out  1      Last word of a DDM
``m_axis_tready``   in   1      Payload ready
==================  ===  =====  ================================================

A page is sent as four DDMs, transmitter 0 to 3, each of ``NUM_TAPS`` x 8
words in the order tap, bin (word index tap x 8 + bin), with
``m_axis_tlast`` on word ``NUM_TAPS`` x 8 - 1. A word is transferred when
``m_axis_tvalid`` and ``m_axis_tready`` are both high at a rising edge of
``clk_pl``; ``m_axis_tvalid``, data, user and last are held until then.
``m_axis_tvalid`` is low while ``rst_pl_n`` is asserted and in the first
cycle after its release.

A cut word (``m_axis_tuser[0]`` = 1) has data 0. Cut words appear only after
a core reset, completing a DDM that was open on the stream (specification,
section 8.1). The transmitter number identifies every DDM, including a cut
one.

1.3 North: configuration ring
-----------------------------

The ring is a byte-wide daisy chain on ``clk_ring``.

==================  ===  =====  ================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================
``clk_ring``        in   1      Ring clock, 10 MHz
``rst_ring_n``      in   1      Ring reset, active low, asynchronous assertion
``ring_in_data``    in   8      Frame byte in
``ring_in_valid``   in   1      Byte valid
``ring_in_sof``     in   1      First byte of a frame
``ring_out_data``   out  8      Frame byte out
``ring_out_valid``  out  1      Byte valid
``ring_out_sof``    out  1      First byte of a frame
==================  ===  =====  ================================================

1.4 South: test
---------------

The scan ports are declared in the RTL; the chains are stitched in the
layout.

==============  ===  =====  ===================================================
Port            Dir  Width  Function
==============  ===  =====  ===================================================
``scan_en``     in   1      Scan shift enable, also the clock gates' test enable
``test_mode``   in   1      Reset synchronizers pass the reset pins through
``scan_in``     in   10     Chains 0 to 7 ``clk_core``, 8 ``clk_pl``,
                            9 ``clk_ring``
``scan_out``    out  10     Chain outputs, low in the RTL
==============  ===  =====  ===================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

2. Ring frames
==============

A frame is seven consecutive bytes with ``ring_in_valid`` high, the first
with ``ring_in_sof``. Frames start at least 16 ``clk_ring`` cycles apart.
The node forwards every byte, with valid and start flag, exactly 12 cycles
after it arrives, so the chain's latency is fixed.

The frame bytes are listed below.

======  ==========================================================
Byte    Content
======  ==========================================================
0       Bits 7:6 operation (0 none, 1 write, 2 read, 3 none),
        bits 5:0 hop count
1       Register address
2 to 5  Data, most significant byte first
6       Status: bit 0 acknowledge, bit 1 refused, bits 7:2 passed on
======  ==========================================================

A node acts on a frame whose hop count is 0 and whose operation is a write
or a read. It forwards every frame with the hop count decremented by one
(mod 64), so a frame for the *h*-th node downstream carries hop count *h*.

For a frame that it acts on:

* a write is applied to the register, and the frame is forwarded with
  acknowledge set and its data unchanged;
* a read returns the register's value in bytes 2 to 5, with acknowledge set;
* while the core is in reset, both are refused: acknowledge clear, refused
  set, data unchanged and nothing applied.

Other frames pass with data and status unchanged. A frame whose seven bytes
are not consecutive is forwarded and not acted on. Every register access is
complete, in the core, before the status byte leaves the node.

2.1 Accesses that meet
----------------------

The ring is the only writer of the configuration registers, and its frames
are served one at a time, so no two writes meet. A write to a setting that
the core applies at a boundary (``CH_CTRL``, ``REP_*``, ``LOOKS``) is
applied at the first boundary after the access; the last value written
before the boundary wins. A status counter read in the cycle in which it
changes returns either value. A write to a read-only register is
acknowledged and changes nothing.

3. Registers
============

All registers are 32 bits and lie in the ``clk_core`` domain. Reads return
the value last written (not yet in effect, for a pending setting), masked to
its fields, and 0 at unused addresses. Any write to ``REP_SEL`` while
running marks a channel change, even to the same channel. While the change
is pending, the offset and Doppler word of that replica wait for the page
start as well, including values written before it that were still pending.

3.1 Global registers
--------------------

The global registers are listed below.

=======  ==================  ====  ==========  ================================
Address  Name                Type  Reset       Fields
=======  ==================  ====  ==========  ================================
0x00     ``ID``              RO    see text    {16'hDD30, 8'h01, 8'(NUM_TAPS)}
0x01     ``CONTROL``         RW    0           Bit 0 ``RUN``, set by writing 1
                                               and cleared only by the core
                                               reset. Reads return ``RUN`` as
                                               it stands.
0x02     ``LOOKS``           RW    1000        Bits 9:0, looks per page, 1 to
                                               1,000. A write whose bits 9:0
                                               are 0 or above 1,000 is
                                               ignored.
0x03     ``DOPPLER_STEP``    RW    2           Bits 5:0, bin spacing in 250 Hz
0x04     ``LOOP_GAIN``       RW    0x120C0E08  Bits 4:0 KP_C, 12:8 KI_C,
                                               20:16 KP_D, 28:24 KI_D
0x08     ``STATUS``          RO    0           Bit 0 ``RUN``, bit 1 a page
                                               waiting for the drain
0x09     ``CADENCE_ERRORS``  RO    0           Bits 15:0, saturating
0x0A     ``PAGES_DONE``      RO    0           Bits 15:0, wrapping
0x0B     ``PAGES_DROPPED``   RO    0           Bits 15:0, saturating
0x0C     ``TIME_MS``         RO    0           Milliseconds *M* since ``RUN``
0x0D     ``ENGINE_CYCLES``   RO    0           Bits 15:0, largest segment time
=======  ==================  ====  ==========  ================================

3.2 Channel registers
---------------------

Channel *c* (0 to 7) has four registers at 0x10 + 4c, and a read-only
prompt pair at 0x30 + 2c.

=============  ===============  ====  =====  =================================
Address        Name             Type  Reset  Fields
=============  ===============  ====  =====  =================================
0x10 + 4c      ``CH_CTRL``      RW    0      Bit 0 enable, bit 1 loop closed,
                                             bits 12:8 PRN - 1
0x11 + 4c      ``CH_CARR``      RW    0      Carrier word, signed, cycles per
                                             sample x 2^32
0x12 + 4c      ``CH_CODE``      RW    0      Code word, chips per sample x
                                             2^32 (nominal 0x1000_0000)
0x13 + 4c      ``CH_PHASE``     RW    0      Bits 31:22 chip (0 to 1022),
                                             21:0 chip fraction x 2^22
0x30 + 2c      ``CH_PROMPT_I``  RO    0      Last IP served, sign-extended
0x31 + 2c      ``CH_PROMPT_Q``  RO    0      Last QP served, sign-extended
=============  ===============  ====  =====  =================================

3.3 Replica registers
---------------------

Replica *r* (0 to 3) has three registers at 0x40 + 4r.

=============  ===============  ====  =====  =================================
Address        Name             Type  Reset  Fields
=============  ===============  ====  =====  =================================
0x40 + 4r      ``REP_SEL``      RW    *r*    Bits 2:0 channel followed
0x41 + 4r      ``REP_DELAY``    RW    0      Bits 31:26 epochs, 25:16 chips
                                             (0 to 1022), 15:0 chip fraction
                                             x 2^16
0x42 + 4r      ``REP_DOPPLER``  RW    0      Specular carrier word, signed
=============  ===============  ====  =====  =================================

The settings take effect as in the specification, section 5.1: a channel
change with its offset and Doppler word at the next page start, other
changes at the next millisecond boundary, and anything written before
``RUN`` at sample 0.
