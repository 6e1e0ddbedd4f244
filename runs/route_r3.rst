.. ============================================================================
.. route_r3.rst    Detailed route and sign-off of run r3
.. ============================================================================

Detailed route and sign-off of run r3
=====================================

1. Starting point
-----------------

Run ``r3`` takes the routability-driven placement of ``r1`` (bit buffer in
the centre, channels capped at 40%), the trunk with regions of
``runs/clock_trunk.rst`` section 3 and the flow's own global route at the
stock 0.2 on every layer, clock nets on met2 to met4, 50 congestion rounds.
The global route kept an overflow of 515, no edge over by more than seven::

    Total          1283067        735999           57.36%             7 /  3 / 515

The flow was that of commit ``cd222da``: ``make route-own`` (detailed route
with the route step's own antenna repair skipped), the stock finish step and
``make gds-own``. No post-route repair was run. The sign-off run was
``SIGNOFF_BUILD=0 SIGNOFF_RECORD=1 FLOW_VARIANT=r3 make signoff``.

2. Convergence
--------------

The stock detailed-route step ran at 10 threads with no iteration cap below
the flow's 64. The router's count after each iteration follows, with run
``r2s`` of ``runs/route_r2s.rst`` beside it.

=========  ==========  ==========
Iteration  ``r3``      ``r2s``
=========  ==========  ==========
0          127,088     123,255
1          90,185      87,150
2          85,372      82,681
3          28,655      26,921
4          11,620      11,347
5          5,832       5,067
6          3,359       2,890
8          1,512       1,314
10         348         432
12         111         141
14         84          97
16         68          67
18         22          10
20         16          8
21         0           0
=========  ==========  ==========

The route ended clean after 22 iterations in 2 h 7 min (7,604 s), and the
route step wrote it, since its own antenna repair is now skipped. A global
overflow of 515 at 0.2 is therefore still honoured by the detailed router on
this placement.

3. Sign-off
-----------

The verdict was SIGNOFF FAIL with 25 checks passed. Routing, DRC (3 of 3),
LVS (12 of 12), macros, power and IR drop pass for the first time, so the
fill layers of ``flow/fill_layers.py`` and the converged route close the
layout classes of the first pass. The failing items are these.

==========  ==========================================================  =================================
Check       Figure of ``r3``                                            Limit
==========  ==========================================================  =================================
slack       setup -4.376 ns at ss func, 450 of 30,672 endpoints          0
slack       hold -1.138 ns at ss, -0.756 ns at tt, -0.465 ns at ff       0
slack       removal -0.072 ns at tt (9 endpoints of ``u_doppler``)       0
clocks      clock-pin slew 334.85 ps at tt, 58 ``clk_pl`` pins           150 ps
clocks      port-register skew 1.344 ns at ss (``u_doppler``)            0.5 ns
electrical  slew 10,822 pins at ss (worst 7.787 ns), capacitance 54      0.75 ns and Liberty
antenna     712 nets                                                     0
==========  ==========================================================  =================================

Of the own checks, scan shift, four-state simulation, hold-buffer area
(18 buffers, 0.019%), floorplan, the views and every fault case pass. The
macro-route check fails on the overflow of 515, and the clock check on the
routed tree (``runs/clock_trunk.rst`` section 5): skew 1.619 ns at ss and
0.871 ns at ff, largest insertion 4.799 ns, 10 of 18 offsets outside 0.15 ns.
``runs/signoff.csv`` holds the figures of this run, among them wire length
5.18 m, power 165.5 mW and IR drop 1.1 mV.

Most of the misses have one cause. The trunk segment feeding ``u_doppler``
was routed over about 3.6 mm for 1.2 mm between its ends, so about 600
registers are clocked up to 1.3 ns late. This sets the skew, the late port
register, the hold misses into ``u_doppler`` and many of the setup misses.
The SRAM clock pins hang on wires of up to 1.7 mm, and nothing repaired slew
or capacitance on the routed wires.

4. Edits after the detailed route
---------------------------------

The clock ECO (``flow/clock_eco.tcl``) was first run on the routed database
of ``r3``. It found 61 register clock pins over 0.20 ns at ss on 8 nets and
cloned their drivers, moved all nine SRAM clock chains next to taps near
their macros (slews from 0.37 to 3.35 ns down to 0.07 to 0.19 ns, every
offset within 0.1 ns of plan on its estimate), legalized the 15 cells and
rerouted 46 nets globally in 5 s. The detailed router then reported
700,050 violations within its first iteration, and the run was stopped.

Two probes on copies of the routed database followed, at 3 threads with one
iteration each. The router run on the unchanged database kept the route
(no violation up to 70% of the first iteration) and then stopped on a pin
without an access point::

    [ERROR DRT-1231] Pin u_doppler/elapsed\[6\]$_DFFE_PN0P_/RESET_B does not have access point

With the 1,169 wires that hold an extended point removed, which the ECO
stages remove because the router reads them back as diagonals, it reported
13,707 and then 2,849 violations. Neither comes near 700,050, so the cause
lies in the ECO session itself. The most likely part is the extraction in
the same session, which orders the wires of every net; this was not
confirmed. An incremental global route in a session of its own, on the
global route of ``r3`` (variant ``r3g``), stopped on::

    [ERROR GRT-0183] Net g_chan\[3\].u_channel/_2993_: heap underflow during 3D maze routing.

The flow now makes every edit before the one detailed route:

- the clock ECO runs on the tree database (``make cts-clock-own``, called by
  ``make cts``) with wires estimated from placement, and may move any cell;
- slew, capacitance, setup and hold are repaired on the wires of a first
  global route, and the repaired tree database is routed again from the
  start by a second pass (``GRT_REPAIR``, default on);
- the post-route clock ECO and ECO (``make clock-eco-own``,
  ``make eco-own``) stay as targets but are no longer part of
  ``make final-own``.

The stock order, repair followed by an incremental global route in the
same session, was tried first on variant ``r3c``. Its ``repair_design`` took
12 minutes at 4 threads (setup -2.888 ns, 5,346 slew violations before it),
and the incremental route that followed had not ended after 25 minutes, as
on run ``r2a``, so it was stopped and the second full pass took its place.

The clock ECO on the tree of ``r3`` (variant ``r3c``, placement estimate)
gave all nine offsets within 0.12 ns of plan and SRAM clock-pin slews of
0.07 to 0.19 ns at ss. With the clock ECO, the global route of ``r3c``
overflowed by 443 against 515.

5. First pass of the new flow
-----------------------------

Run ``r4`` takes the placement of ``r1``, the trunk of
``runs/clock_trunk.rst`` section 4 and the clock ECO on the tree. The clock
ECO found no register clock pin over 0.20 ns at ss and trimmed the SRAM
chains to within 0.11 ns of plan, with clock-pin slews of 0.07 to 0.21 ns
(placement estimate). The first global route of ``grt-own`` overflowed by
953, against 515 on ``r3``, and its repair pass gave these figures
(estimated from that route):

===========================  ================  ================
Figure                       Before repair     After
                                               ``repair_design``
===========================  ================  ================
Setup at ss / ff (ns)        -4.245 / +2.079   -3.035 / +3.138
Hold at ss / ff (ns)         -0.644 / -0.584   -0.640 / -0.584
Total negative setup (ns)    -158.1            -91.3
Slew / capacitance pins      5,247 / 51        87 / 1
===========================  ================  ================

``repair_design`` took 14 minutes at 12 threads. The setup repair that
followed was still at -1.777 ns on ``clk_core_gate_clone_188/GATE``, a
cloned gate's enable, after 20 minutes, when the run was first stopped. The
enables of the cloned gates, which missed setup on 831 endpoints in the
first pass (``runs/first_pass.rst``), are again the worst setup paths.

Run again to its end with the same database and thread count, the setup
repair stopped by itself after 1,236 s at -1.079 ns (RSZ-0062, 14
endpoints, all on gate enables), and the hold repair and the second global
route followed. ``grt_repair.rpt`` of that run:

===========================  ================  ================
Figure                       Before repair     After repair
===========================  ================  ================
Setup at ss / ff (ns)        -4.245 / +2.079   -1.079 / +3.054
Hold at ss / ff (ns)         -0.644 / -0.584   +0.256 / -0.056
Total negative setup (ns)    -158.1            -9.4
Slew / capacitance pins      5,247 / 51        88 / 1
Hold buffers (% of cells)    0.008             0.356
===========================  ================  ================

The second global route, of the repaired database, overflows by 1,197
(met2 312, met3 756, met4 91) and its antenna check finds 780 nets. The
release run of this flow from a clean checkout (``runs/release_1_0.rst``)
gave the same figures at every step up to here, so the flow repeats
exactly at 12 threads.

6. Open
-------

Antenna repair has no working place yet: the route step's own repair
restarts the route (``runs/route_r2s.rst``) and the ECO's rounds need a
detailed route after the diodes. The trunk needs shorter segments or
routing of its own before the tree is judged again, and the new trunk of
``runs/clock_trunk.rst`` section 4 has not been routed.
