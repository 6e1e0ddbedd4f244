.. ============================================================================
.. integration.rst    CONGA-DDM hard block integration notes
.. ============================================================================

===================================
CONGA-DDM Hard Block Integration
===================================

1. Block
========

CONGA-DDM is delivered to the chip top as one hard block (cell
``conga_ddm``) in sky130hd. It is flat, holds eight SRAM macros, runs on
three asynchronous clocks and has two timing modes, ``func`` and ``shift``.
Signals are routed on met1 to met4. Met5 carries only the two supply nets,
whose straps are the supply pins.

The block is not signed off. The views are built from the routed database
of run v1, the RTL of commit d8ac87d taken from synthesis to GDS with the
flow's defaults (the project's README, section 2). Run b1 built the same
database again from an empty build folder and repeated every figure; its
``make signoff`` gave SIGNOFF OPEN with 27 checks passed and ended MAKE
SIGNOFF OPEN: the slack, electrical and antenna checks are open, and so
are the block's own clock-tree and global-route checks, each miss listed
with its figure in ``signoff/pending``. Every figure below names the run that made it. Figures
given by the specification or the interface specification are fixed.

2. Outline and pins
===================

The outline and the pin layers are given below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Outline                    2,455.94 x 1,637.44 um, origin at the lower left
                           corner (outline at RTL freeze)
Core                       2,435.70 x 1,615.68 um (run v1)
Signal pins                107, each on the block edge, met3 on the west and
                           east edges (0.80 x 0.30 um), met2 on the north and
                           south edges (0.14 x 0.485 um)
Supply pins                ``VDD`` and ``VSS`` on met5 (section 3)
Orientation                R0. The views have not been checked in any
                           other orientation.
=========================  ====================================================

The pins are grouped by edge as shown below. Positions are the pin centres
along the edge (y on the west and east edges, x on the north and south
edges) and are from run v1.

=====  ===============================================  ======  ==================
Edge   Pins                                             Layer   Span (um)
=====  ===============================================  ======  ==================
West   ``clk_core``                                     met3    1,145.46
West   ``rst_core_n``, ``fe_valid``, ``fe_zen_i``,      met3    804.10 to 832.66
       ``fe_zen_q``, ``fe_nad_i``, ``fe_nad_q``,
       ``fe_zen_gain``, ``fe_nad_gain``
East   ``clk_pl``                                       met3    1,084.26
East   ``rst_pl_n``, ``m_axis_tdata``,                  met3    1,031.22 to 1,082.90
       ``m_axis_tuser``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
North  ``clk_ring``, ``rst_ring_n``, ``ring_in_*``,     met2    949.21 to 968.53
       ``ring_out_*``
South  ``scan_in[9:0]``                                 met2    30.13 to 38.41
South  ``scan_en``, ``test_mode``, ``scan_out[9:0]``    met2    458.85 to 468.97
=====  ===============================================  ======  ==================

The function of every port is given in the interface specification,
section 1.

3. Abstract
===========

The abstract LEF (``conga_ddm.lef``) has the obstructions and supply pins
below.

========  ==========================================================  ==============
Layer     Abstract                                                    Use at the top
========  ==========================================================  ==============
li1       Obstruction over the whole outline                          None
met1-4    Obstruction over the whole outline                          None, pins
                                                                      at the edge
met5      ``VDD`` and ``VSS`` pins, horizontal straps 1.6 um wide     Supply only
          across the full width, alternating at a 13.6 um pitch
          (59 each in run v1), with an obstruction in every gap
          between them
========  ==========================================================  ==============

The met5 gaps are obstructed because the block's met5 fill lies there. The
top joins the straps where they meet the west and east edges, and must not
route over the block. The supply nets have no pins on other layers.

4. Clocks
=========

The three clocks are asynchronous to each other and enter at the edges
named in section 2. Their periods and the insertion delay from the clock
pin to the registers are shown below. The insertion delays are from the
skew schedule table of run v1 (unscheduled registers, minimum, mean and
maximum) and include the specification's ``sky130_fd_sc_hd__buf_4`` driver
at the clock pin.

============  ==========  ==========  =======================  =======================
Clock         ``func``    ``shift``   Insertion at ss (ns)     Insertion at ff (ns)
============  ==========  ==========  =======================  =======================
``clk_core``  12.219 ns   40 ns       3.177, 3.386, 3.661      1.179, 1.257, 1.349
``clk_pl``    20 ns       40 ns       1.429, 1.511, 1.662      0.526, 0.562, 0.626
``clk_ring``  100 ns      40 ns       1.386, 1.426, 1.474      0.525, 0.542, 0.562
============  ==========  ==========  =======================  =======================

The ``clk_core`` figures miss the specification's 3.5 ns insertion delay
at ss and meet its 0.6 ns skew at both corners (run v1, 0.484 ns of skew
at ss and 0.169 ns at ff, ss timed on the kit's maximum extraction and ff
on its minimum). The timing views carry the same trees as minimum and
maximum clock-tree paths without a driver at the pin (``clk_core`` 2.59 to 3.78 ns at ss, 0.98 to 1.41 ns at ff, run v1).
The SRAM clock pins are scheduled early, and the skew schedule table
(``skew_schedule.rst``) gives each scheduled offset with its achieved
latency at ss and ff. In run v1, 6 of the 9 scheduled sinks are within
0.15 ns of their plan at ss and all 9 at ff.

5. Port budgets and timing views
================================

Every input and output budget counts from the mean clock arrival at the
block's registers, not from the clock pin. The top must therefore time its
side of each port against the clock edge at the block's registers, which
follows the insertion delay of section 4. The budgets of each mode are
given below, with every minimum delay 0 ns.

=============================================  ============  ==============  ================
Ports                                          Clock         ``func`` (ns)   ``shift`` (ns)
=============================================  ============  ==============  ================
``fe_*`` in and out                            ``clk_core``  7.94            20
``m_axis_*`` in and out                        ``clk_pl``    8.0             20
``ring_*`` in and out                          ``clk_ring``  45.0            20
``scan_en``, ``test_mode``, ``scan_in[7:0]``,  ``clk_core``  6.11            20
``scan_out[7:0]``
``scan_in[8]``, ``scan_out[8]``                ``clk_pl``    10              20
``scan_in[9]``, ``scan_out[9]``                ``clk_ring``  50              20
=============================================  ============  ==============  ================

In ``func`` the SDC holds ``scan_en`` and ``test_mode`` at 0, and in
``shift`` at 1. The resets are bounded by a ``set_max_delay`` of 12.0 ns and
have no hold check. Every port is driven by a ``sky130_fd_sc_hd__buf_4`` and
loaded with 10 fF in the block's own timing.

The timing views are written with these assumptions, which the top must
meet or replace:

* Each view was written in a session with only its own corner loaded, from
  the block's SDC without its ``set_driving_cell``. The top's own driver
  then times the port, and no driver is counted twice.
* Clocks are propagated, with no source latency. The clock-tree paths of
  section 4 give the top the block's insertion delay.
* The views carry no on-chip variation. OpenROAD's ``write_timing_model``
  leaves out the SDC's 5% derates and the SRAM derates, so the top must
  apply its own derate to the block's arcs.
* Clock uncertainty is not in the arcs.

``make views-check`` reads each view back through OpenSTA and compares one
input and one output path with the block's own timing at that corner
(section 10). The paths are ``fe_valid`` and ``fe_zen_gain[0]`` in ``func``
and ``scan_in[0]`` and ``scan_out[0]`` in ``shift``, all on ``clk_core``. The
table below gives each path's setup time at the pin or clock-to-output time
from the clock edge at the pin, on the layout with the derates, on the
layout without them, and through the view (run v1).

======  =======  ==================  ============  =============  ========  ========
Corner  Mode     Path                Derated (ns)  Layout (ns)    View      Apart
======  =======  ==================  ============  =============  ========  ========
ss      func     ``fe_valid`` setup  -1.861        -2.045         -2.045    0.000
ss      func     ``fe_zen_gain[0]``  4.949         4.713          4.766     +0.053
ss      shift    ``scan_in[0]``      -0.766        -0.990         -0.990    0.000
ss      shift    ``scan_out[0]``     6.593         6.279          6.323     +0.043
tt      func     ``fe_valid`` setup  -1.143        -1.244         -1.244    0.000
tt      func     ``fe_zen_gain[0]``  2.724         2.595          2.627     +0.033
tt      shift    ``scan_in[0]``      -0.601        -0.722         -0.722    0.000
tt      shift    ``scan_out[0]``     3.475         3.310          3.334     +0.024
ff      func     ``fe_valid`` setup  -0.808        -0.875         -0.875    0.000
ff      func     ``fe_zen_gain[0]``  1.802         1.716          1.741     +0.025
ff      shift    ``scan_in[0]``      -0.448        -0.529         -0.529    0.000
ff      shift    ``scan_out[0]``     2.259         2.152          2.170     +0.018
======  =======  ==================  ============  =============  ========  ========

The setup times are negative because the clock reaches the port registers
about 3.4 ns after the pin at ss. The views read outputs up to 53 ps slow,
because they take the wire from the output buffer to the pin as a lumped
load. The difference between the first two columns (0.18 ns on
``fe_valid`` at ss) is what the top's own derate must cover.

6. Resets
=========

Each reset is asserted asynchronously and released through a synchronizer
in its own clock domain, with all three clocks running. The minimum
lengths and what each reset clears are given below (specification,
section 8).

================  ==================  ===================================================
Reset             Minimum length      Clears
================  ==================  ===================================================
``rst_core_n``    500 ns              All processing state and the registers; ``RUN``
                                      drops, no page waits, the segment buffer's written
                                      flags clear. The stream completes the open DDM
                                      with cut words. The SRAM contents are kept but
                                      never read before they are written again.
``rst_pl_n``      200 ns (10 cycles)  The stream side: ``m_axis_tvalid`` drops at once,
                                      the FIFO is cleared, and the drain restarts at
                                      word 0 of a waiting page.
``rst_ring_n``    400 ns (4 cycles)   The ring pipeline and the handshake request only.
                                      Tracking and the configuration in the core are
                                      kept.
================  ==================  ===================================================

While the core is in reset the ring node refuses every access visibly
(interface specification, section 2). The ring node drops the bytes that
arrive at the first two ``clk_ring`` edges after ``rst_ring_n`` is
released, so the first frame must start at the third edge or later
(specification, section 8.3). With ``test_mode`` at 1 the synchronizers
pass the reset pins straight through.

7. Scan
=======

Full scan uses one chain set per clock domain, stitched by placement, so no
chain crosses a domain. Shifting runs at 25 MHz on all three clocks with
``scan_en`` and ``test_mode`` held at 1. The chains are listed below (run
v1).

=======  ============  ===============  ======
Chain    Clock         Ports            Flops
=======  ============  ===============  ======
0 to 7   ``clk_core``  ``scan_in[0]``   1,651 each
                       to ``[7]``
8        ``clk_pl``    ``scan_in[8]``   81
9        ``clk_ring``  ``scan_in[9]``   173
=======  ============  ===============  ======

Each chain runs from ``scan_in[k]`` to ``scan_out[k]`` without inversion, and
all 13,462 flops lie on a chain. A full load of the longest chain takes
1,651 shift cycles, 66.0 us at 25 MHz. The scan shift simulation passed on
the routed netlist of run v1 (3,366 shift cycles). Capture and ATPG
patterns are not part of the hand-off.

8. Supplies
===========

The block has one supply, ``VDD`` at 1.60 V (ss), 1.80 V (tt) and 1.95 V
(ff), with ground ``VSS``. The SRAMs are on the same nets. The figures are
shown below.

==============================================  =============================================
Item                                            Value
==============================================  =============================================
Macro power assumed                             8 mW for each of the 8 macros, 64 mW
Logic power, plan                               about 35 mW
Block power, sign-off run of run v1             164.6 mW at ss, 41.4 mW of it in the clock
                                                tree (workload run, ``func``)
Static drop limit                               3% per rail, block and top together
Static drop, sign-off run of run v1             0.59% on ``VDD`` (9.37 mV), 0.46% on ``VSS``
                                                (7.30 mV), straps fed at their ends only
Share left to the chip top (run v1)             2.41% per rail
==============================================  =============================================

Power and drop are estimates, because the macros' power is only what their
typical views and the assumed 8 mW state. The drops add across the levels,
so the top's share is the 3% limit less
the block's own drop. Sign-off feeds each met5 strap only at its west and
east ends (``signoff/power_sources.toml``), so the block's figure includes
the drop along the straps, and the top needs only its own drop to the strap
ends.

9. SRAM timing models
=====================

The sky130 SRAM macros have a typical view only (1.8 V, 25 C). Every corner
uses that view, with the macro delays derated by 2.11 late and 0.64 early,
as the specification sets (section 13). Every figure on a path through a
macro is therefore an estimate, in the block's timing and in the skew
schedule table. The timing views do not carry these derates (section 5),
but no port path passes through a macro.

10. Hand-off files
==================

``make views`` builds the hand-off files into ``build/views/RUN/`` from the
routed database of the run named by ``FLOW_VARIANT`` (default ``base``).
The files are listed below, and ``make views`` rebuilds each one when the
database changes.

=============================  ================================================
File                           Content
=============================  ================================================
``conga_ddm.gds``              Layout with metal fill, the flow's final GDS
``conga_ddm.lef``              Abstract (sections 2 and 3)
``conga_ddm.v``                Netlist with the scan chains, without fill, tap
                               and decap cells
``conga_ddm_ss.spef``          Parasitics with the kit's maximum RC rules
``conga_ddm_tt.spef``          Parasitics with the nominal RC rules
``conga_ddm_ff.spef``          Parasitics with the minimum RC rules
``conga_ddm_func.sdc``         Constraints of ``func``, written at ss without
                               the port driver
``conga_ddm_shift.sdc``        Constraints of ``shift``, the same
``conga_ddm_CORNER_MODE.lib``  Timing view for each of ss, tt and ff and each
                               mode, six in all
``skew_schedule.rst``          Skew schedule table
=============================  ================================================

The SDC names the reference register of each port budget, chosen at ss
from the netlist of the same run. ``make views-check`` reads every view back
and prints one result line each; it fails on any failure.
``make views-check-fault`` runs each check on a damaged input and fails
unless the check fails. The read-back checks are listed below with their
result on run v1, where every damaged input failed as well.

=================================  ==============================================  ========
Check                              Read back                                       Run v1
=================================  ==============================================  ========
Layout, KLayout                    Outline, signal pins, supply pins and           pass
                                   obstructions of the LEF against the GDS
Layout fill, KLayout               Fill shapes of the GDS on the kit's fill        pass
                                   layers (datatype 28), as many as in the
                                   database
Liberty, OpenSTA                   Each view's boundary paths against the          pass, 6
                                   layout (section 5), the view at most 0.02 ns
                                   faster and 0.10 ns slower
SDC, OpenSTA                       Each mode's SDC against the netlist, with no    pass, 2
                                   name that matches nothing
Skew table                         Measured on the database of the views           pass
Scan shift, Icarus                 Shift through all ten chains of the netlist     pass
=================================  ==============================================  ========

The GDS of run v1 holds 430,360 fill shapes, every one on the kit's fill
layers 36/28, 41/28, 34/28, 51/28 and 59/28.
