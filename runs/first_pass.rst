.. ============================================================================
.. first_pass.rst    First full pass to GDS and sign-off
.. ============================================================================

First full pass
===============

1. Runs
-------

Run ``base`` is the frozen RTL (section 7) taken through every stage of the
flow to GDS, with scan chains stitched after global placement, the
project's clock-tree hooks and the skew schedule. Run ``p1`` is the same
flow on the RTL one commit earlier (before the reset on the loop unit's
newest epoch and the Icarus forms); it went ahead of ``base`` and found the
faults fixed in section 3 and 5, and was stopped at global route.

The standard-cell area after scan replacement is 760,915 um2 (floorplan
check of run ``base``). At the plan's 46% of the free core area, in a 3:2
rectangle around the eight macros and their halos, that gives a die of
2,455.9 x 1,637.4 um, which the floorplan check holds at 46.3% and an aspect
of 1.500.

2. Scan chains
--------------

``flow/scan_stitch.tcl`` runs after global placement. It splits the
``clk_core`` flops into eight strips of equal count from west to east and
takes each strip in 20 um bands, alternately west to east and east to west.
Chain 8 holds the ``clk_pl`` flops and chain 9 the ``clk_ring`` flops. A
synchronizer's first stage is kept directly ahead of its second stage, so
its output reaches only that stage::

    scan_stitch: chain 0 on clk_core, 1644 flops
    ...
    scan_stitch: chain 8 on clk_pl, 78 flops
    scan_stitch: chain 9 on clk_ring, 173 flops
    scan_stitch: 13399 flops, 18 synchronizer stages kept ahead of their second stage

The floorplan check traces every chain from ``scan_in`` to ``scan_out`` and
failed on its new fault case (``floorplan_chain_cut``: 11,757 of 13,399
flops, chain 3 ends after one flop). It first failed on run ``base`` for a
real reason of its own: the last flop of chains 8 and 9 is a port register,
and the trace followed its functional output first. It now takes a scan
output first. The scan shift simulation (``make scan-sim``) passed on the
stitched placement of ``p1`` in 4 min 55 s (3,352 shift cycles) and its
fault case failed on chain 3 alone (837 mismatches).

3. Clock tree
-------------

The stock tree on the 16-tap placement (database of run ``t16``) gave a
mean ``clk_core`` latency of 4.95 ns at ss with the largest at 5.51 ns and
a spread of 1.56 ns. Its longest path starts with 0.88 ns in the port's own
driver, which pulls the long wire to the tree's root, and the tree builder
then delays the ungated registers by chains of up to seven buffers to meet
the latency behind the eight channel clock gates (each gate drives about
1,100 flops through three levels). Trials on that database, all at ss with
estimated wires (the mean is over every flop, the 251 on ``clk_pl`` and
``clk_ring`` included; the spread is OpenSTA's ``clk_core`` skew):

==========================================  =========  ==========  =========
Tree arguments                              Mean       Largest     Spread
==========================================  =========  ==========  =========
stock (clusters of 20)                      4.97 ns    5.51 ns     1.56 ns
clusters of 30 within 100 um, clkbuf_8/16   4.95 ns    5.51 ns     1.87 ns
the same, no insertion-delay balancing      5.10 ns    6.43 ns     3.18 ns
clusters of 40 within 150 um                4.90 ns    5.51 ns     1.83 ns
clusters of 30 and a port buffer (buf_16)   4.46 ns    5.05 ns     1.75 ns
==========================================  =========  ==========  =========

The flow now uses the last row: ``flow/pre_cts.tcl`` puts a ``buf_16`` at
each clock port and takes the nine SRAM clock pins off the tree, and
``flow/post_cts.tcl`` hangs each pin, through a ``clkbuf_8`` of its own, on
the ungated tree buffer whose arrival gives the planned offset. The first
schedule on run ``p1`` also chose buffers behind the channels' clock gates,
which stop while a channel idles; only buffers ahead of every gate are
taps now. A second fault, a buffer named like its net, stopped sign-off's
netlist reader. Both runs then repaired after reading the SDC again:

=====  ============  ============  =============  =============================
Run    WNS ss        Hold          Hold buffers   Offsets at the tree (ss, est.)
=====  ============  ============  =============  =============================
p1     +0.014 ns     +0.019 ns     452            0.24 to 0.55 ns
base   +0.179 ns     +0.019 ns     569            see the skew table
=====  ============  ============  =============  =============================

The insertion delay and the spread stay well above the specification's
3.5 ns and 0.6 ns. The cause is the depth behind the channel gates and the
balancing that follows it; a tree of the project's own (an H-tree to the
gates, with the ungated registers on shorter branches) is the next step.

4. Global route
---------------

Global-route trials on the placement of ``p1`` (``scripts/trial_global_route.tcl``,
before the tree):

==========================  ==========  =================================
Layer adjustment            Overflow    Note
==========================  ==========  =================================
0.2 on met1 to met4         1,577       the stock value
0.15 on met1, 0.10 above    95          now in ``flow/fastroute.tcl``
==========================  ==========  =================================

After the tree the same placement overflowed by 7,127 (run ``p1``) and run
``base`` by 2,872::

    met1            428106        227567           53.16%             3 /  1 / 1072
    met2            435857        231489           53.11%             1 /  2 / 1079
    met3            334876        147611           44.08%             3 /  1 / 491
    met4            214313         61448           28.67%             1 /  2 / 230
    Total          1413152        668115           47.28%             8 /  6 / 2872

Of ``p1``'s overflow, 5,881 lay on tiles with no capacity over the DDM
banks, from 154 nets that the router took across the macros because channel
N's west mouth was full. Their cells (loop unit, channel dump buses, the
power stage's hand-off) sit in channel N, where the placer spreads the west
zone's logic. A fence for the west-zone units (``WEST_FENCE=1``,
``flow/regions.tcl``) made global placement diverge (GPL-0305; the fenced
region's overflow stayed at 2.50 through 3,700 iterations), so it is off.

The global-route step's own repair with routed parasitics then put wire
buffers over the DDM banks, and legalization failed on two of them
(DPL-0036); that repair is skipped (``SKIP_INCREMENTAL_REPAIR``), since
timing was repaired at both corners after the tree.

5. Detailed route and sign-off
------------------------------

Detailed routing of run ``base`` did not converge: 149,111 violations after
iteration 0, 114,069 after 1 and 107,646 after 2, at about 12 minutes an
iteration on 14 threads. The run was stopped at two iterations
(``DETAILED_ROUTE_END_ITERATION=2``, no diode repair afterwards) so that a
dirty GDS could be judged. ``scripts/signoff.sh`` with ``SIGNOFF_BUILD=0``
then ran the sign-off command and the own checks on that build::

    SIGNOFF FAIL conga_ddm (not signed off): 22 passed; failed: routing,
    antenna, drc, lvs, slack, clocks, electrical, record

Passed: lock, design, size, structure, bench, equiv, rtl, gatesim (24 of
24), coverage, mutants, placement, crossings, grid, macros, parasitics,
corners, constrained, exceptions, sdc, power, ir and goals. The misses, each
with its figure, are in ``signoff/pending``. Worst paths from the run:

======  ======  ==========  ====================================================
Mode    Corner  Slack       Worst path
======  ======  ==========  ====================================================
func    ss      -3.10 ns    ``u_time_base.frame_cycle[0]`` to a channel clock-gate
                            enable (setup, 831 endpoints)
func    ss      -0.49 ns    scan path into a row's ``SCD`` (hold, 96 endpoints)
func    tt      -0.42 ns    scan path into ``u_time_base`` (hold, 253 endpoints)
func    ff      -0.31 ns    scan path into ``u_power`` (hold, 376 endpoints)
======  ======  ==========  ====================================================

Own checks: floorplan, clock fault case, hold area (0.637%, 569 buffers),
its fault case, scan shift (10 chains, 3,352 cycles) and its fault case,
four-state reset simulation and its fault cases, and the hand-off views
passed. The clock check failed (insertion, skew and 9 of 18 offsets;
``runs/skew_schedule.rst``, generated by ``scripts/clock_report.tcl``), the
macro-route check failed on the overflow of 1,500 with every macro pin
reached, and the floorplan fault cases did not all fail as expected on the
routed database; that log was not read in this pass.

6. RTL freeze
-------------

The RTL is frozen at the commit that added the reset on the loop unit's
newest epoch (run ``base``): bench 17 of 17, coverage 100% of lines and
99.8% of branches, mutants 27 of 30 and 19 of 20. Coverage runs in CI from
now on, and a later RTL change needs a reason from a report, a review or a
failing test.

7. Next
-------

The route has to converge before its figures mean much: the west-zone
logic that spills into channel N must stay west (the fence diverged), the
channel clock-gate trees set the insertion delay and skew, and the offsets
have to be replanned from a routed tree.
