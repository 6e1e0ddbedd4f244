===========
Release 1.0
===========

1. Build
--------

Release 1.0 is commit c9e2fdd. ``make signoff FLOW_VARIANT=rel NUM_CORES=12
JOBS=4 SIGNOFF_RECORD=1`` ran from a clean checkout of that commit with an
empty ``build/``, so every stage from synthesis to the GDS, the sign-off
run, the own checks and the hand-off views were made by the committed
scripts alone. The flow is that of run ``r4`` (routability-driven
placement, the regions trunk of ``runs/clock_trunk.rst`` section 4, the
clock ECO on the tree, repair at global route). Up to the global route the
release repeated ``r4`` figure for figure.

The table gives the stages with their wall-clock times.

=========================  ==========  ============================================
Stage                      Time        Result
=========================  ==========  ============================================
Synthesis                  1.5 min     87,001 cells
Floorplan, tap cells, PDN  1.4 min
Placement                  12.0 min    routability-driven, resized, legalized
Tree and clock ECO         10 min      regions trunk, cloned gates, SRAM chains
Global route, repair pass  67 min      overflow 953 on the first route
Global route, last pass    13 min      overflow 1,197, antenna check 780 nets
Detailed route             3 h 23 min  0 violations after 38 iterations
Fill, GDS                  4 min       fill, merge with the macros' GDS
=========================  ==========  ============================================

The repair pass at global route gave these figures, estimated from its
wires (``grt_repair.rpt``, the same as ``r4``'s in ``runs/route_r3.rst``
section 5):

===========================  ================  ================
Figure                       Before repair     After repair
===========================  ================  ================
Setup at ss / ff (ns)        -4.245 / +2.079   -1.079 / +3.054
Hold at ss / ff (ns)         -0.644 / -0.584   +0.256 / -0.056
Total negative setup (ns)    -158.1            -9.4
Slew / capacitance pins      5,247 / 51        88 / 1
===========================  ================  ================

2. Detailed route
-----------------

The detailed route started from the overflow of 1,197, more than the 515
that ``r3`` converged from. Its violations by iteration (the router's
``DRT-0199`` counts):

==========  ==================================================
Iterations  Violations
==========  ==================================================
0 to 5      132,001, 92,206, 87,811, 30,081, 14,113, 8,440
6 to 11     4,978, 3,243, 2,513, 1,858, 1,044, 518
12 to 19    331, 228, 205, 205, 152, 310, 157, 115
==========  ==================================================

The last iterations gave 58, 36, 28, 28, 28, 28, 28, 8, 8, 6, 6, 6, 3, 3,
3, 2, 2 and 0 (iterations 20 to 37). ``r3`` reached 0 at iteration 21 from
an overflow of 515, so the route converged, but in almost twice the
iterations (3 h 23 min at 12 threads, 513% CPU on a machine shared with
other runs).

No trunk net took a detour like ``r3``'s: the longest wire against its
pins' half-perimeter is 2.24 times it (``clk_core_trunk_36``, 1,001.5 um
half-perimeter, 2,243.4 um of wire), against 2.95 times on ``r3``. The
trunk nets were still routed as signals, since this flow predates the
global route's reading of the constraints (``runs/grt_antenna.rst``
section 1).

3. Sign-off
-----------

The sign-off run gave ``SIGNOFF FAIL conga_ddm (not signed off): 25
passed; failed: antenna, slack, clocks, electrical``, and ``make signoff``
ended in 5 h 52 min from the empty checkout. ``runs/signoff.csv`` is
written from this run. The failing items, with ``r3`` for comparison:

================================  =====================  =====================
Figure                            ``r3``                 Release (``rel``)
================================  =====================  =====================
Setup at ss, ``func``             -4.376 ns, 450 endp.   -4.279 ns, 667 endp.
Hold at ss / tt / ff              -1.138 / -0.756 /      -0.245 / -0.287 /
                                  -0.465 ns              -0.201 ns
Port-register skew at ss          1.344 ns               1.093 ns
Clock-pin slew at tt              334.85 ps, 58 pins     pass
Slew / capacitance pins at ss     10,822 / 54            6,046 / 22
Antenna nets                      712                    733
================================  =====================  =====================

The worst setup path runs from ``u_time_base.cur_slot[1]`` to
``clk_core_gate_clone_151/GATE``, the loop unit's hand-over decode into a
cloned gate's enable, which the RTL change after the release removes
(``runs/grt_antenna.rst`` sections 3 and 4). The worst slews are on the
channels' ``held_q`` inputs, up to 6.0 ns at ss on the routed wires, where
the repair at global route had estimated 88 slew pins. The capacitance
misses are SRAM output pins of ``u_coh0``.

The own checks: floorplan, scan shift (10 chains, 3,352 cycles), four-state
reset, hold area (0.356%), the views and their read-back, and every fault
case pass. The clock check fails on skew (1.321 ns at ss, 0.681 ns at ff),
insertion (4.308 ns largest at ss) and offsets (7 of 18), and the macro
route check on the overflow of 1,197. Power is 167.2 mW at ss, 82.3 mW of
it in the macros, and the static drop 1.10 mV (0.07%).
