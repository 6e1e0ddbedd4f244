.. ============================================================================
.. design_review.rst    Review findings against the plan, with their fixes
.. ============================================================================

=====================
Design Review Results
=====================

1. Findings
===========

The plan was reviewed against the requirements by readers who had no part
in it. They worked concrete cases through the plan and reported only faults
that they could show. The table gives each finding, its severity, the fix
now in the specification and the test or run that covers it. Bench runs are
named by their ``+test`` argument (``tb/conga_ddm_tb.sv``); a run that is
not yet written or not yet passing is marked open in section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A noise-free reflection of about 10,000 per segment sums past 32,767
       in 16 segments, so the coherent sum wraps and the peak moves; the
       channel sums overflow 18 bits (12 x 16,368 = 196,416).
     - Serious
     - Rotated segments are rounded right by 4 bits (spec 6.2); channel sums
       are 19 bits from the carrier table (spec 3.3); the power shift is 9
       with rounding (spec 7.1).
     - ``+case=fullscale``, compared with the model
   * - DR-2
     - Two replicas on one channel at offsets one epoch apart need two rows
       on the same sample, with one read slot.
     - Serious
     - Both bit-buffer ports serve replicas, each replica in its own slot of
       the sample frame (spec 5.3).
     - ``+case=four_epochs``
   * - DR-3
     - After reset the first segment-0 pass hands power-up words to the
       power stage, which adds them to an unwritten page.
     - Serious
     - Written flags on the segment-buffer halves; the first millisecond
       after reset hands nothing on; the first look of a page is written
       without a read (spec 6.3, 7.2).
     - ``+test=reset_core``; four-state reset simulation
   * - DR-4
     - A core reset with ``m_axis_tready`` low ends a DDM without
       ``m_axis_tlast``; a stream reset after word 100 loses words and
       shifts every later ``m_axis_tlast``.
     - Serious
     - Cut-word fill to the end of an open DDM; the drain restarts at word
       0 of a waiting page (spec 8.1, 8.2).
     - ``+test=reset_core``, ``+test=reset_pl``
   * - DR-5
     - A ring reset while the core's synchronizer holds the request clears
       address and data, and the core writes register 0.
     - Serious
     - The held address, data and read word have no reset; only the
       request is reset (spec 8.3).
     - ``+test=reset_ring``
   * - DR-6
     - Ring writes during a core reset, or just after it, are accepted and
       silently lost.
     - Serious
     - The ring node refuses visibly from the synchronized core-in-reset
       flag that also clears the handshake (spec 8.4).
     - ``+test=ring``
   * - DR-7
     - With the east block flush with the edges, port-1 tie-offs and the
       west-facing port-0 pins cannot be routed.
     - Serious
     - Every macro about 10 um inside the core edge, a routing gap at the
       east block's west face, the bit buffer free-standing (spec 12).
     - Floorplan check in CI; global route of the trial
   * - DR-8
     - One offset value cannot stay within 0.15 ns of plan at both corners,
       since tree delays scale about 2.2 times from ss to ff.
     - Serious
     - Each scheduled offset is planned per corner from the cells that
       build it (spec 14).
     - Skew-schedule script at ss and ff (first full pass)
   * - DR-9
     - The half-cycle SRAM read budget assumed a 0.1 ns setup; a scan flop
       takes about 0.5 ns at ss and the split clock branches cost 0.25 ns.
     - Minor
     - The budget is restated (spec 13), and the rings capture the read
       word before the add (spec 6.3).
     - Placed timing of the read paths, ``runs/taps16_place.rst``
   * - DR-10
     - Tap *k* switches 4k samples after the row head, so a model that
       switches all taps at once disagrees with the RTL.
     - Minor
     - The specification and model switch tap *k* at *B* + 4k; a jump across
       an epoch reads the bit of the epoch it lands in (spec 5.2, 5.4).
     - ``+case=offset_change``

2. Second review
================

A second reading of the plan found the cases below. Each is entered with
its outcome for the design as specified here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After a core reset alone, with no DDM open, the FIFO is cleared and
       the next page starts at transmitter 0, so a payload that counts DDMs
       assigns every later DDM to the wrong transmitter.
     - Serious
     - ``m_axis_tuser[2:1]`` carries the transmitter on every word, fill
       words included; a core reset abandons the rest of the page and the
       next DDM is transmitter 0 (interface 1.2, spec 8.1).
     - ``+test=reset_core``
   * - SR-2
     - A stream reset before the first page swap restarts the drain on a
       never-written page and sends power-up SRAM words as valid DDMs; a
       later one resends a delivered page.
     - Serious
     - The drain runs only while a page waits; the page stops waiting once
       its last word has left the FIFO on the stream (spec 7.4, 8.2).
     - ``+test=reset_pl``
   * - SR-3
     - The core reset clears the FIFO read side asynchronously while
       ``axis_out`` loads from it, so a mixed word can leave as valid data.
     - Serious
     - Each FIFO side is reset asynchronously only by its own reset; the
       other side's reset arrives as a synchronized flag that first stops
       loads and then clears; the write pointer crosses through two more
       stages (spec 8.1, 8.2).
     - ``+test=resets_min``; crossing check
   * - SR-4
     - A new ``REP_SEL`` in mid-page gives a DDM of two transmitters, and
       separate writes of channel, offset and Doppler word can split across
       a boundary.
     - Serious
     - A channel change takes effect with its offset and Doppler word at
       the next page start; other changes at the next millisecond boundary
       (spec 5.1).
     - ``+case=offset_change``
   * - SR-5
     - A 10% derate on the typical SRAM view leaves the slow-corner access
       about 0.2 ns short on the half-cycle read paths.
     - Serious
     - The macros are derated by the standard cells' own typical-to-corner
       delay ratio, measured on the flip-flop's clock-to-output arc: 2.11
       late (ss) and 0.64 early (ff) (spec 13), in the SDC.
     - Placed timing of the read paths at ss, ``runs/taps16_place.rst``

3. Open items
=============

Items whose covering run has not passed yet are listed in the README's table
of results and in ``signoff/pending``.
