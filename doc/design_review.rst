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
       the stream has taken its last word (spec 7.4, 8.2, and section 8
       below).
     - ``+test=reset_pl``, ``+test=page_end_reset``
   * - SR-3
     - The core reset clears the FIFO read side asynchronously while
       ``axis_out`` loads from it, so a mixed word can leave as valid data.
     - Serious
     - Each FIFO side is reset asynchronously only by its own reset; the
       other side's reset arrives as a synchronized flag that first stops
       loads and then clears; the write pointer crosses into ``clk_pl``
       through two more stages than the core-in-reset flag (spec 8.1, 8.2).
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

3. Floorplan review
===================

The move of the bit buffer to the north-west corner of the west zone was
reviewed on the placed corner site (run ``n1``) against the placed centre
site (run ``r1``), both with the flow's present settings. Timing is at ss
after placement, with ideal clocks, estimated wires and the SDC's macro
derates, so its figures rest on the typical-only SRAM view and are
estimates. The table below gives the change with what was checked, then
each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - ``u_bitbuf`` moves from the middle of the west zone (MX) to its
       north-west corner (R0), 30 um inside the north and west core edges,
       with cell-free strips to those edges (``BITBUF_SITE=northwest``), to
       relieve the global-route overflow round it. Checked: the face of
       every macro pin and the placed users of its net, net lengths, the
       timing of every bit-buffer pin, halo, strips, rows and taps, the met4
       and met5 straps over and round the macro, the pin regions of each
       edge, the floorplan check, and a trial global route of each
       placement at 0.2. That route overflows by 582 on ``r1``, 449 of it
       over the macro or within 60 um of it, and by 71 on ``n1``, 10 of it
       there, so the move does relieve the congestion.
     - --
     - Not adopted until FR-1 is fixed. Halo, strips (no rows, no taps),
       power straps, pin regions and the floorplan check are correct on
       ``n1``. Run ``n1`` stopped in the clock-tree step (DPL-0036, 53
       correlator-row flops at x 10 to 194 um, y 11 to 117 um), so nothing
       after placement was checked.
     - Runs ``n1`` and ``r1``, floorplan and placement
   * - FR-1
     - In R0 the port-1 read data (``dout1[7:0]``, to replicas 1 and 3) is
       on the north face, against the strip, while both replicas are placed
       south of the macro (y about 890 um). The strip has no rows, so the
       nearest cell on each ``dout1`` net is 282 to 399 um from its pin.
       Every ``dout1`` pin then drives 0.05 to 0.07 pF against the macro's
       0.0276 pF limit, and one wire buffer slews 0.98 ns against 0.75 ns.
       Through their wire buffers the nets measure 1,093 to 1,418 um of
       half-perimeter (204 to 384 um on ``r1``), and the half-cycle read
       slack into ``g_rep[3].u_replica`` falls from 1.48 ns to 0.004 ns,
       with the macro's delay extrapolated beyond its table.
       No mirror helps, because the two read ports have their data on
       opposite faces.
     - Serious
     - Choose a site whose north and south faces both open into the logic
       (for example on the west edge with the ``fe_`` pin region below it).
       Otherwise keep rows in the north strip for one buffer at each
       ``dout1`` pin and place replicas 1 and 3 at the macro's north-east
       corner.
     - Open. Placed timing at ss of the ``dout1`` paths, to be no worse
       than the centre's 1.48 ns, no bit-buffer pin over its capacitance
       limit, and the trial route of the placement near ``n1``'s 71
   * - FR-2
     - The port-0 address pins on the west face (``addr0[9:3]``) are
       reached only across the west strip. Their slew at the macro is 0.39
       to 0.46 ns on ``n1`` (0.26 to 0.30 ns on ``r1``) against the
       0.25 ns that the flow's copy of the view asks. Sign-off holds these
       pins at 0.75 ns, so this costs repair effort, not a sign-off check.
     - Minor
     - With the fix of FR-1. If the corner is kept, leave room in the
       west strip for a buffer at each west-face pin, because the drivers
       already sit at the macro's south-west corner.
     - Open. Slew report of the placement
   * - FR-3
     - The strips take 20,260 um2 of free core that ``flow/outline.tcl``
       does not count. The starting utilization is 46.9% on ``n1`` against
       46.3% on ``r1``, 0.1 point inside the floorplan check's tolerance of
       one point.
     - Minor
     - Count the strips in the outline when the corner site is chosen, so
       that the die is sized for 46% again.
     - Floorplan check, utilization rule
   * - FR-4
     - The specification (section 12) and DR-7 place the bit buffer
       free-standing between the loop unit and the replica heads, with
       routing on all four sides. On ``n1`` the loop unit and
       all four replicas lie south of it. The comment in
       ``flow/floorplan.tcl`` says that port 1 faces east, but its read
       data faces north.
     - Minor
     - Restate section 12, DR-7 and the comment for the adopted site, with
       the face of each port.
     - Reading of ``doc/spec.rst`` at adoption

4. Clock-gate enable review
===========================

After the clock tree, the enables of the channel clock gates
(``u_gate.u_icg`` and its clones) were the worst setup endpoints, because
the gate takes its clock at the trunk while the enable came from far away.
On the placement estimate of run ``r4`` at ss, 122 of the 259 gate enable
pins had their worst path from ``u_time_base.cur_slot`` through the loop
unit's ``dump_taken`` decode, and 71 from ``u_fe_port.sample_strobe``. The
change, made after RTL freeze, was reviewed by simulating the old and new
RTL side by side in Icarus and comparing their outputs in every cycle. The
table below gives the change with what was checked, then each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - Each channel keeps its own copy of the strobe register, loaded from the
       front end's ``accept`` (new port ``sample_accept``) with the same reset,
       and the gate enable takes ``dump_valid`` in place of ``dump_taken``.
       Checked: the old and new ``track_channel`` side by side, with the real
       ``fe_port`` and ``time_base``, and every output and the strobe copy
       compared with the front end's strobe in every cycle, 23,500,044 cycles
       over 11 seeds. The stimulus held 4,609 starts, 718 stops, 410 core
       resets (asserted between clock edges), 549,888 valids before the cadence
       allowed them, front-end pauses of up to 400 cycles, ``scan_en`` bursts
       (14,255 cycles), 1,639 dumps and 1,278 hand-overs, 324 restarts or stops
       and 135 resets while a dump waited, and runs with hand-overs skipped or
       never made (140 dumps overwritten). The whole block, old and new RTL,
       was also run for 314,747 core cycles (loops closed, restarts and stops
       through the ring, early valids and pauses, a core reset in mid-run, 118
       hand-overs) and its ports, channel and loop outputs and bit-buffer
       writes traced.
     - --
     - No difference in any compared cycle, at the unit or the top level. The
       four-state reset simulation passes on the new RTL (no unknown in 27,465
       core cycles after reset). A copy with a reset value of 1, and one whose
       gate misses the hand-over, were both caught (595 and 254,567 differing
       cycles in 300,000). The synthesized netlist keeps one strobe copy in
       each channel. Neither the bench nor the model reads the changed ports.
     - Side-by-side simulations of the review, not kept in the repository;
       ``make xprop-sim``
   * - CR-1
     - The ``dump_valid`` term is never needed. A hand-over comes only in frame
       cycle 2 while ``correlate`` is set, so the term ``correlate &&
       (frame_cycle == 3'd2)`` already opens the gate there, in the old design
       as in the new. A copy with no such term matched the old design in every
       cycle of the runs that hand over as the loop unit does (22,500,040
       cycles) and at the top level. The term only adds clock edges, all of
       them in frame cycles 3 and 4 (329 and 377 in 1,500,004 cycles), about 6
       a hand-over. Through a front-end pause while a dump waits, the gate
       stays open in every cycle (278 cycles in a row in the simulation).
     - Minor
     - Kept as it is. Without the term the channel would rely on the loop
       unit handing over only in frame cycle 2 (with random hand-over pulses
       the copy without the term differed in 222 of 1,000,004 cycles, and the
       ``dump_valid`` form in none). The added edges, about six a dump, cost
       little against a dump a millisecond.
     - Side-by-side simulation with the term removed, as above
   * - CR-2
     - The clock-gate paragraph that the change adds to spec section 10 says
       that a channel forms its enable from registers of its own. The enable
       still reads ``frame_cycle`` from the time base (the ``running`` and
       ``correlate`` terms), and the start term reads ``nxt_zero`` and
       ``nxt_ms_first`` from the time base and ``pending`` and ``enable`` from
       the settings registers, all with the same far fan-out to the gates. The
       change leaves these, and the 66 enable pins whose worst path was not
       through ``cur_slot`` or the strobe.
     - Minor
     - Section 10 restated to name the inputs that stay remote. The finding
       stands: on the placement of run ``r5`` (this RTL, placement estimate
       at ss) the worst enable paths start at ``frame_cycle[2]`` (0.008 ns,
       35 pins) and ``nxt_zero`` (0.033 ns, 105 pins), and the strobe copies
       now lead to 21 pins at 6.88 ns or more. A channel frame counter from
       its own strobe copy (reset to 4, cleared at the strobe, counting to 4,
       as in ``time_base``) and copies of the boundary flags are the next
       RTL step, unless the gates move to the leaves of the tree.
     - Open. Placement estimate of ``r5``; the routed figure follows its
       detailed route

4.1 Channel frame registers
---------------------------

The second step of the change answers CR-2. Each channel keeps its own frame
counter and its own ``nxt_zero`` and ``nxt_ms_first`` registers beside its
strobe copy. They reset to the values of the time base's registers and load
the same next values at the channel's strobe. The next value of
``nxt_ms_first`` leaves ``time_base`` on a new output, ``next_ms_first``, and
the channel ports ``frame_cycle``, ``nxt_zero`` and ``nxt_ms_first`` are
removed. The step was reviewed as the first was, and each copy was also
compared with the time base's register in every cycle. The table below gives
the step with what was checked, then each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Step 2
     - Checked: the old and new ``track_channel`` and ``time_base`` side by
       side, three channel pairs on one ``fe_port``. Every channel output,
       gate enable and time-base output was compared in every cycle from
       before the first reset, and so was each channel's strobe, frame
       counter, ``nxt_zero`` and ``nxt_ms_first`` against the registers of
       ``fe_port`` and ``time_base``. The runs total 11,500,072 cycles over 9
       seeds. Four runs kept the full millisecond (61 millisecond edges in
       7,000,032 cycles). In the others both time bases had their segment cut
       to 11, 5 or 2 samples, so that an edge came every 176, 80 or 32
       samples (8,874 edges). The stimulus held 68 core resets (asserted
       between clock edges, 1 to 60 cycles long, 62 with a channel running),
       106 starts at sample 0, 14,982 starts and 3,722 stops at millisecond
       edges through the pending flag, 2,082 channel writes in the strobe
       cycle of an edge, 18 returns of ``RUN`` without a reset, 269,925
       valids before the cadence allowed them, 1,291,874 cycles with the
       frame cycle held at 4 (up to 501 in a row) and 6,049 cycles of
       ``scan_en``. The whole block, old and new RTL, was also run for
       719,894 core cycles and traced as in the first step. That run holds
       two core resets in mid-run (one of 41 cycles), restarts, stops and
       starts written through the ring, some of them as a millisecond closes,
       7 millisecond edges and 191 hand-overs.
     - --
     - No difference in any compared cycle. The two traces of the block
       (488,290 lines) are identical, and no channel's copies differed from
       the time base inside it. The four-state reset simulation passes on the
       new RTL (no unknown in 27,465 core cycles after reset). Copies with a
       changed reset value (``nxt_zero``, ``nxt_ms_first`` or the frame
       counter) or a frame counter that stops at 3 were all caught by the
       comparison of the copies (222, 222, 186 and 88,059 differing channel
       cycles in 100,008 cycles of three pairs). Three of the four change
       no channel output, because ``nxt_zero`` masks ``nxt_ms_first`` at
       sample 0 and frame cycles 3 and 4 are decoded alike. The step's new
       clock-gate paragraph in spec section 10 matches the RTL, and section
       4 of ``tb/README.rst`` now gives mutant 111 at line 153, where the
       mutated compare is. No timing was run on this RTL.
     - Side-by-side simulations of the review, not kept in the repository;
       ``make xprop-sim``
   * - CR-3
     - The new output ``next_ms_first`` is not among the time-base fields of
       spec section 11.1, although every channel now depends on it.
     - Minor
     - Add ``next_ms_first`` to the table of section 11.1, as the value that
       ``nxt_ms_first`` takes at the next sample edge. Done.
     - Reading

5. West-edge site review
========================

The move of the bit buffer to the west core edge (``BITBUF_SITE=west``,
unrotated, 60 um strip to the edge, west pins above it) was reviewed on run
``n4`` against run ``r7`` (centre site, same RTL), at placement, after the
tree and on the last global-route pass, at ss with the committed
constraints. Every figure rests on estimated wires and the typical-only SRAM
view, so it is an estimate. Nothing was timed at ff or routed in detail,
and MX at the west site was not tried. The table gives the change, then
each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - ``u_bitbuf`` moves to the west edge at the height of the middle site
       (R0), so that its north and south faces open into the zone, as FR-1
       asked. Checked: overflow at every global-route pass, capacitance and
       slew at every bit-buffer pin, the read and write paths of both
       ports, the four-cycle bound after the capture, the west ports, the
       clock insertion from the moved pin, the pin region, the strip, the
       power straps, legalization after the tree and the floorplan check.
       Overflow falls by a third (last pass 2,110 against 3,141), no
       bit-buffer pin is over its capacitance limit, the west-face pins
       have less slew than on ``r7``, and the straps, strip and pins are
       correct.
     - --
     - Not adopted until WR-1 and WR-2 are fixed. The centre site stays the
       default.
     - Runs ``n4`` and ``r7``
   * - WR-1
     - In R0 the port-0 read data (``dout0``) leave the south face, but the
       loop unit, replica 0 and the bit logic of replica 2 lie north and
       east of the macro. Each ``dout0`` net runs round the macro through
       7 or 8 wire buffers (2.40 ns of the half cycle on the global route),
       and the half-cycle read into ``g_rep[2].u_replica/value`` has
       -0.019, +0.460 and -0.161 ns of slack at placement, after the tree
       and on the global route, against 1.091, 1.580 and 1.232 ns on
       ``r7``. The clk0 offset (0.539 ns) is already spent on this path.
     - Serious
     - Face port 0 towards the loop unit and replicas 0 and 2. MX at the
       west site does that, but turns the port-1 data south, so replicas 1
       and 3 must be placed south of the macro.
     - Open. Read paths of both ports no worse than on ``r7`` at the three
       stages
   * - WR-2
     - The clock ECO moved the clk1 chain to a leaf net at the macro's
       north-east corner and added a ``clkbuf_2``. Its log gives an offset
       of -0.049 ns, but the database gives -0.317 ns after the tree and
       -0.311 ns on the global route (plan 0, tolerance 0.15 ns; ``r7``
       -0.033 and -0.015 ns). With the longer ``dout1`` nets the port-1 read
       into ``g_rep[3].u_replica/value`` keeps 0.660 ns after the tree and
       0.467 ns on the global route, against 1.446 and 1.351 ns on ``r7``,
       so FR-1's condition is not met. That the site causes the trim's
       error was not shown.
     - Serious
     - Make the trim's estimate of a new chain agree with the timed
       database, leave a chain inside its tolerance alone, and check clk1
       with the clock check on the tree database.
     - The trim now estimates the design again around each edit; rerun on
       ``n4``'s tree (``t4``) clk1 is +0.028 ns by the clock check
       (``runs/clock_trunk.rst`` section 6). Open: the port-1 read timed
       with the fixed trim
   * - WR-3
     - No west port register sits near its pin: they lie 500 to 860 um away,
       south of the strip, east of the macro or below it
       (``pin_sample[4]`` about 860 um from ``fe_zen_q[0]``). The 3.91 ns
       budget holds, but the input slack on the global route falls to
       0.887 ns from 1.287 ns (output 2.019 from 2.263 ns), and the plan
       and ``doc/interface.rst`` state a register at the pin.
     - Minor
     - Keep the port registers in a region at the pin span, and time the
       west ports on the global route before adoption.
     - Open. Port timing on the global route
   * - WR-4
     - The strip (about 23,457 um2 of free core) is not counted in the
       outline: 46.8% at the floorplan against 46.1% on ``r7``, inside the
       check's one-point tolerance (FR-3 again).
     - Minor
     - Count the strip in the outline when the west site is chosen.
     - Floorplan check, utilization rule
   * - WR-5
     - ``BITBUF_EDGE_UM`` is set apart from the site, and only the make
       command line gave ``n4`` its 60 um strip. At 30 um (run ``n2``) the
       global route stopped with ``GRT-0228``, and the floorplan check
       accepts any strip from 20 um.
     - Minor
     - Set the strip with the site (60 um for ``west``) and make the check
       hold it.
     - Floorplan check
   * - WR-6
     - Section 12 of the specification and DR-7 (free-standing, routing on
       all four sides), the register at the pin of the plan and
       ``doc/interface.rst``, the cause of clk1 in
       ``flow/skew_schedule.csv``, and the comment on the west pins in
       ``flow/floorplan.tcl`` are false for the west site.
     - Minor
     - Restate them for the adopted site, with the face of each port and
       the pin span.
     - Reading at adoption
   * - WR-7
     - On the global route the largest register latency is 4.147 ns (``r7``
       3.921 ns), 1,542 register clock pins are over 3.5 ns (``r7`` 357), and
       hold at ss fails by 0.216 ns (TNS -0.627 ns) where ``r7`` passes
       (+0.240 ns). The latest registers are ``g_chan[7].u_channel/sums``
       behind a 0.585 pF trunk stage from the moved pin.
     - Minor
     - Trace the trunk from the pin on both runs before adoption, with the
       0.75 ns clock slew limit.
     - Open. Clock check on the global route (``CLOCK_ESTIMATE=global_route``)

6. Power-grid pitch review
==========================

The met4 strap pitch of 108.56 um per supply (``runs/power_grid_tracks.rst``)
was reviewed on the placed databases of ``q108`` and ``r7``. Each supply
was solved as a resistor network of rails, via stacks, met4 and met5
straps (the technology LEF's sheet resistances, the kit's ohms per cut),
with 8 mW in every macro and the cells' power at ss scaled to 35, 85 and
171 mW. The solve agreed with OpenROAD's own analysis within 0.25 mV where
both held every met5 strap at the supply. These drops rest on estimated
power and are estimates. The table gives the change, then each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - One met4 strap per supply every 108.56 um in place of 27.14 um.
       Checked: rail feeds in every row segment (west zone, channels,
       column gap, beside the bit buffer and the segment buffer), the
       met4 to met5 vias, current in every via stack, rail and strap
       against the technology LEF's limits, the drop with the met5 straps
       fed at their ends, and the supply pins that the top sees. Every
       rail segment with cells has two stacks of its own net, every strap
       has at least six vias to met5, the worst via stack carries 133 uA
       against 1.45 mA at 85 mW, and the supply pins are the same as
       before. With the straps fed at the west and east edges the worst
       drop is 0.61% at 85 mW and 1.11% at 171 mW (``r7``: 0.51% and
       0.86%).
     - --
     - Adopted.
     - Runs ``q108`` and ``r7``
   * - PG-1
     - The specification said that a rail carries its cells' current at
       most 54 um to a strap. With the offset of half a pitch, the VDD
       rails of the west zone run 108.56 um from the core edge to their
       first strap, and VSS rails run 105.8 um past their last strap at the
       east end of the channel rows.
     - Minor
     - Section 12 gives the distance at the row ends.
     - Reading
   * - PG-2
     - The specification gave the drop along a rail from a uniform load
       (under 0.1 mV). The solve gives up to 0.30 mV at 35 mW and 0.73 mV
       at 85 mW in the densest spans (0.48 uA per um).
     - Minor
     - The uniform estimate is taken out. The drop is given by the sign-off
       run.
     - Sign-off ``ir``
   * - PG-3
     - The drop cited for the grid (0.07% on the release) was measured with
       every met5 strap held at the supply along its whole length, while
       the specification feeds the straps where they meet the block edges.
       The sign-off configuration named no feed points.
     - Minor
     - ``signoff/power_sources.toml`` (``make power-sources``) gives
       sign-off both ends of every met5 strap as the only feed points.
     - Sign-off ``ir``
   * - PG-4
     - The integration notes put the drop along the met5 straps into the
       top's share, which the top cannot compute without a current map. On
       ``q108`` it is about 9 mV of the block's 9.8 mV at 85 mW.
     - Minor
     - The block's figure now includes the straps, and the notes give the
       top the 3% less that figure.
     - Sign-off ``ir``

7. Restart register review
==========================

On the routed runs ``u1`` and ``u3`` every failing setup endpoint at ss was
an enable of the loop unit's accumulators (``u_loop/loop_acc[*]/DE``,
-0.790 and -1.232 ns). The paths start at a channel's strobe register, and
about 5 ns of each lies in the channel: synthesis took the channel's
``restart`` output from the end of the strobe's fanout tree, which carries
``start`` to the channel's words, phases and code generator
(``runs/gain_trees.rst`` sections 5 and 8). The change, made after RTL
freeze, was reviewed by simulating the old and new RTL side by side in
Icarus. Cells after synthesis: 86,903 before, 86,871 after (run ``w1``).
The table gives the change with what was checked, then each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - Each channel keeps a second copy of the strobe register, loaded with
       the inverse of ``sample_accept`` and reset to 1, and forms
       ``restart`` from it, ``boundary`` and ``enable``. The copy is stored
       inverted because synthesis merges registers of equal value.
       Checked: the old and new ``track_channel`` side by side with the
       real ``fe_port``, ``time_base`` and ``reset_sync``, all 184 output
       bits compared at every change and before every clock edge, 8,000,000
       cycles over 8 seeds. The stimulus held 9,829 restarts (387 at sample
       0, 5,200 at a millisecond boundary while running, 742 with
       ``scan_en`` high, 256 in a cycle where ``enable`` changed, 85 where
       ``pending`` changed), 4,193 stops, 1,911 dumps, 843 hand-overs, 804
       core resets asserted between clock edges (210 shorter than a
       cycle), 10,829 ``scan_en`` bursts and front-end pauses. The whole
       block, old and new RTL, was also run for about 394,000 core cycles
       (49 restarts, 7 core resets, 512 stream words a seed) with every
       port, ``ch_restart`` and the loop unit's updates compared.
     - --
     - No difference in any compared cycle, at the unit or the top level.
       Copies with a reset value of 0, loaded without the inversion,
       clocked by the channel's gated clock, or without a reset were all
       caught at the unit (3 to 7,046 differing edges in 200,000 cycles).
       The synthesized netlist keeps the copy in each channel
       (``sky130_fd_sc_hd__dfstp_1``). Bench 17 of 17 and coverage 3 of 3
       on the new RTL. A proof by induction was tried and did not complete,
       so there is no formal result.
     - Side-by-side simulations of the review, not kept in the repository
   * - RR-1
     - At the top level a copy loaded without the inversion changed
       ``ch_restart`` in 16,388 edges of 57,000 cycles but no port of the
       block, because the loop unit's accumulators are loaded again before
       their next use. The bench compares ports only, so it would not see
       such a fault in the copy.
     - Minor
     - Open. An assertion in the bench that each channel's ``restart``
       equals its ``start`` would see it in RTL simulation; it needs
       hierarchical names that the netlist does not keep.
     - Open

8. Page-end review
==================

A stream reset that fell just after the stream took the last word of a page
sent the whole page again, and ``PAGES_DONE`` counted it once. The write
side learned that the page had left only from the FIFO reading empty in two
cycles running with the stream-reset flag low. The reset clears the read
pointer, and since a page is a multiple of 32 words the cleared pointer
reads as empty too. When the flag arrived first or in the same cycle as the
last pointer, the page stayed waiting and the drain restarted it from word
0. The change, made after RTL freeze, keeps the fact that the last word was
taken in a register that the stream reset does not clear. The table gives
the change with what was checked, then each finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Change
     - ``axis_out`` marks the word that ends a page (``m_axis_tlast`` of
       transmitter 3). When the stream takes it, the FIFO's read side flips
       a toggle that has no reset and is cleared only while the core is in
       reset, through a synchronizer of its own. The toggle crosses into
       ``clk_core`` in two stages and its change ends the page
       (``drain_done``). The stream-alive flag now crosses in four stages
       instead of two, so the toggle always arrives first. The drain no
       longer reads the FIFO count to end a page.
     - --
     - ``+test=page_end_reset`` asserts ``rst_pl_n`` from 0.5 to 40.5 ns
       after the edge that takes a page's last word, in steps of 8 ns over
       six page ends, and once a ``clk_pl`` cycle before that word. On the
       RTL before the change it failed at 0.5, 8.5 and 16.5 ns, each time
       with the whole page of 512 words sent again. On the new RTL it
       passes in 9 s of Verilator.
     - ``+test=page_end_reset``, ``+test=reset_pl``
   * - PE-1
     - The new run replaced ``+test=case +case=four_epochs``, because
       sign-off allows twelve bench runs. The new run streams the same
       three pages whole, word by word against the model, but with stream
       resets at each page end and a core reset between passes, so the
       case is no longer run without resets.
     - Minor
     - Accepted. ``+test=reset_pl`` also runs ``four_epochs``.
     - --

9. Open items
=============

Items whose covering run has not passed yet are listed in the README's table
of results and in ``signoff/pending``.
