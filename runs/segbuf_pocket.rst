Segment buffer's west pocket: density cap and the repair's legalization
=======================================================================

Runs ``s80`` and ``s65`` (flow at this record's commit, frozen outline,
8 threads to the global route, 7 each side by side) against ``h3``
(``runs/layer_rc.rst`` section 9). Density figures are standard-cell area
over row area in 50 um squares (``make density-map``,
``scripts/density_map.tcl``; cells binned by their centres, so a square
beside a full one can read over 100%) of the placed database (``3_place``)
or of the global route's (``5_1_grt``); "pocket" is the 10 x 8 squares
(x 0-500 um, y 0-400 um) between the core's west and south edges and the
segment buffer, "west squares" those of x under 1,000 um with over
1,500 um2 of rows.

1. Cause
--------

On ``h3`` the four correlator rows (``g_rep[0..3].u_row``, about
40,000 um2 of cells each) packed into the pocket between the core's west
and south edges and the segment buffer (x 10-489 um, y 11-430 um): all of
rows 1 and 2 and 71-78% of rows 0 and 3 lie there. Global placement
converged with its overflow left against the two core edges and the macro,
so the pocket's squares held 59-95% after legalization (mean 80%) and
66-107% after the global route (mean 89%), against a placement target
of 0.68. The repair pass then found no free site near its edited cells:
with every other cell locked, the legalizer placed them up to 622 um away
(40,683 um in all), and the routed design lost 6.2 ns of setup and most of
its 6,535 slew pins in ``g_rep[1].u_row``.

2. Fixes
--------

Two changes, both judged at placement and global route:

* ``flow/blockages.tcl``: a partial blockage over the pocket caps its cell
  density for global placement (``SEGBUF_WEST_MAX_DENSITY``), removed
  before legalization like the channel caps. The placer takes the cap as
  that share of the pocket's area being free (white space 1,298,138 um2
  on ``h3``, 1,258,701 at 80, 1,229,241 at 65).
* ``flow/route_edit.tcl`` (``legalize_edited``): the repair pass at global
  route lets the cells in the same or a neighbouring 20 um square as an
  edited cell move with it (``GRT_LEGALIZE_REACH_UM``), so that the edits
  take the free sites of their neighbourhood. No cell has detailed wires
  at that stage. The post-route ECO does the same (``ECO_LEGALIZE_REACH_UM``),
  since it routes every signal net again from its guides.

3. Figures
----------

==========================================  =============  =============  =============
Figure                                      ``h3``         ``s80``        ``s65``
==========================================  =============  =============  =============
Pocket cap                                  none           80%            65%
Placement target density (GPL-0023)         0.68           0.70           0.71
Pocket after legalization, min/mean/max    59/80/95%      52/68/79%      42/56/66%
West squares over 85% / 95%, placed         30 / 0         11 / 1         13 / 2
Pocket after global route, min/mean/max    66/89/107%     58/75/89%      42/61/76%
West squares over 85% / 95%, global route   102 / 25       60 / 11        61 / 16
Repair pass: setup before, ss               -1.864 ns      -1.290 ns      -0.972 ns
Repair pass: setup / hold after, ss         -0.149 /       +0.014 /       +0.048 /
                                            +0.248 ns      +0.235 ns      +0.174 ns
Repair pass: hold after, ff                 +0.023 ns      +0.021 ns      +0.023 ns
Repair pass: slew / cap pins after          34 / --        25 / 2         49 / 3
Cells added or resized                      1,105          881            847
Neighbours free to move                     none           70,181         68,503
Legalization: total / largest move          40,683 /       17,306 /       15,531 /
                                            622 um         416 um         124 um
Overflow: repair / diode / last pass        438/580/533    548/621/613    489/433/537
Wire of the last pass                       6.79 m         6.64 m         6.48 m
Antenna nets on the last pass (GRT-0012)    --             226            264
==========================================  =============  =============  =============

The overflow of ``h3``'s pocket (96 of the 290 overflow units that its
congestion report places by region) is gone on both; what is left lies at
the bit buffer's north face (x 200-400 um, y 1,000-1,200 um: 110 of 224 on
``s80``, 66 of 128 on ``s65``), as on every earlier run. With the cap at
65% the cells that leave the pocket crowd the band just north of it,
between the pocket and the bit buffer (x 0-500 um, y 450-600 um: 72-106%
after the global route, against 51-103% on ``s80`` and 41-98% on ``h3``);
but ``s65`` has 5% less wire,
the smaller overflow in its congestion report and no edited cell moved
further than 124 um, and its estimate before repair is the best of the
three. ``s65`` is taken to the detailed route and 65% is the flow's
default.

4. Detailed route of ``s65``
----------------------------

``s65``'s last global-route database, routed at 14 threads with no
iteration cap: 105,163 violations after iteration 0 (``h3``: 105,149),
24,303 after 3 (22,280), 739 after 8 (1,108), 39 after 12 to 15 and 0 after
iteration 21, in 69 minutes (``h3``: 19 iterations, 81 minutes). Wire
4.86 m, 778,779 vias.

Its extraction by the post-route ECO stage (OpenRCX with the kit's rules,
maximum at ss and minimum at ff, as sign-off extracts; on ``h3`` the same
figures equalled sign-off's: setup -6.176 ns, hold +0.040 / -0.064 ns,
6,554 slew pins against sign-off's 6,535):

====================================  ================  ================
Figure, routed, before any repair     ``h3``            ``s65``
====================================  ================  ================
Setup at ss (TNS)                     -6.176 (-176.2)   -1.060 (-18.3)
Hold at ss / ff                       +0.040 / -0.064   -0.093 / -0.044
Slew pins at ss / capacitance pins    6,554 / 50        6,209 / 18
Antenna nets (pins)                   --                399 (552)
====================================  ================  ================

The setup loss in the corner is gone; the slew pins stay, since they follow
the gap between the flow's estimate and the extraction (``runs/layer_rc.rst``
section 1), which the repair before the route does not see.

5. Post-route ECO of ``s65``: repaired, its detailed route stopped
------------------------------------------------------------------

``make eco-own`` on ``s65``'s route at 14 threads (``flow/eco.tcl`` of this
record's commit, with two changes since ``qe``: diodes at the routed
original's 552 antenna-violating pins (399 nets) ahead of the route, and
the edits' neighbours within 20 um free to move in both legalizations).
Its repair, on the extraction (maximum rules at ss, minimum at ff):

==================  ==========  ========  ==========  =====  ===  ======
Step                Setup ss    TNS ss    Hold ss/ff  Slew   Cap  Cells
==================  ==========  ========  ==========  =====  ===  ======
routed              -1.060      -18.250   -0.093 /    6,209  18   95,247
                                          -0.044
diodes (552)        --          --        --          --     --   --
repair_design       -0.912      -3.768    same        210    15   95,522
repair_timing setup +0.039      0         same        222    15   95,524
repair_timing hold  +0.039      0         +0.115 /    222    15   95,558
                                          +0.022
==================  ==========  ========  ==========  =====  ===  ======

863 cells added (552 diodes, 311 repair cells) and 602 resized; the
diodes' legalization moved cells by 4,522 um in all (largest 435 um), the
repair's by 21,984 um (largest 216 um). 7,431 nets changed and were routed
again by the incremental global route, against 2,510 on ``qe``.

The detailed route from the guides did not converge in time:

=========  =================  =================
Iteration  ECO route          first route
=========  =================  =================
0          162,099            105,163
1          122,294            74,641
2          114,460            71,845
3          53,418             24,303
4          29,411             8,991
5          21,424             3,941
6          16,902             2,224
7          13,927             1,243
=========  =================  =================

Each iteration took 10 to 15 minutes; after 91 minutes it fell by 18% an
iteration and was stopped, and the routed original (``5_route.odb``, which
the stage replaces only at its end) went to finish and sign-off. ``qe``,
with a third as many changed nets and no diodes, had started within 11% of
its first route. The likely cause is the incremental global route, which
lays three times as many changed nets over the finished route's congestion
without rip-up; a full global route of the edited placement, as the first
route had, and a smaller legalization reach in the ECO are the next trial.
The flow keeps the stage out of the release build (``FLOW_ECO=0``).

6. ECO probes: a full global route of the edited design
-------------------------------------------------------

``flow/eco.tcl`` can now give every net a new global route after the
edits, with the rounds and critical-net share of the flow's last pass
(``ECO_GLOBAL_ROUTE=full``), and stop there (``ECO_PROBE_GRT=1``, which
writes ``eco_probe.rpt`` and no database). Two probes on copies of
``s65``'s route, 4 and 3 threads:

======================================  ===========  ===========  ===========
Figure                                  ``s65f``     ``s65i``     first route
======================================  ===========  ===========  ===========
Diodes before the route                 552          none         --
Legalization reach                      20 um        none         --
Cells added / resized                   863 / 602    305 / 600    --
Changed nets                            7,431        2,324        --
Setup / hold ss / hold ff after repair  +0.039 /     +0.015 /     --
                                        +0.115 /     +0.115 /
                                        +0.022 ns    +0.022 ns
Slew pins after repair                  222          206          --
Overflow of the full global route       633          674          537
Wire of the global route (demand)       688,037      685,145      683,283
======================================  ===========  ===========  ===========

Both full global routes stay near the first route's last pass, from which
the detailed route converged in 22 iterations; the incremental pass gives
no overflow figure to set beside them. The run with the full global route
and detailed route (``make eco-own ECO_GLOBAL_ROUTE=full`` on ``s65f``) was
started after these probes (12 threads). Its detailed route tracked the
first route's:

=========  ==================  =============  =================
Iteration  ECO, full global    first route    ECO, incremental
           route                              (section 5)
=========  ==================  =============  =================
0          107,619             105,163        162,099
1          77,836              74,641         122,294
2          73,523              71,845         114,460
3          26,124              24,303         53,418
4          10,314              8,991          29,411
5          5,752               3,941          21,424
6          3,057               2,224          16,902
7          2,045               1,243          13,927
8          1,456               739            --
9          1,119               519            --
10         545                 208            --
=========  ==================  =============  =================

It was stopped after iteration 10 (85 minutes), before it
converged, so its routed figures and sign-off are not known.

7. Sign-off of ``s65``'s first route
------------------------------------

``s65``'s routed original (no ECO), fill and GDS, then
``SIGNOFF_BUILD=0 SIGNOFF_RECORD=1 FLOW_VARIANT=s65 make signoff``
(``runs/signoff.csv``): SIGNOFF FAIL with 25 checks passed; failed
antenna, slack, clocks and electrical, as on ``h3``. Own checks: all pass
but ``macro_routes`` (overflow 537) and ``clocks``. Routed picture:
``runs/s65_route.png``.

==================================  ================  ================
Figure                              ``h3``            ``s65``
==================================  ================  ================
Setup at ss (endpoints, TNS)        -6.176 ns (170,   -1.060 ns (60,
                                    -176.2)           -18.25)
Hold at ss / tt / ff                +0.040 / -0.063   -0.093 / -0.097
                                    / -0.064 ns       / -0.044 ns
Port-register skew at ss            0.363 ns          0.797 ns
Clock-pin slew at tt                180 ps (34 pins)  129 ps (passes)
Skew at ss / ff                     0.660 / 0.356 ns  0.975 / 0.525 ns
Insertion at ss, min / max          2.996 / 3.656 ns  2.763 / 3.737 ns
Offsets within 0.15 ns, ss / ff     8 / 9 of 9        4 / 6 of 9
Slew pins at ss / tt / ff           6,535 / 362 / 76  6,184 / 48 / 12
Capacitance pins at ss              50                18
Antenna nets                        392               399
IR drop, VDD                        0.48%             0.49%
Wire                                --                4.86 m
==================================  ================  ================

The offsets count the nine scheduled sinks at each corner; an earlier
version of this table gave 17 / 18 and 13 / 15 of 18, a count of misses
over both corners taken from each. Setup, the clock-pin slew and the slew
at tt and ff follow the pocket's room. The worst setup path now runs from the time base to the loop unit
(``u_time_base.cur_slot[0]`` to ``u_loop/carr_error[18]``). Hold at ss and
tt misses into the segment buffer's write data
(``u_seg_writer.mem_wdata[3]`` to ``din0[3]``, an estimate on the
typical-only SRAM view), and at ff on a scan path between two channels. The
clock tree lost ground: the registers within 0.2 ns of the latest arrival
at ss are now mostly in ``u_doppler`` (268; on ``h3`` the channels 0 and 1,
261), the earliest still in the correlator rows, and the SRAM offsets of
the bit buffer's clk1, the segment buffer and ``u_ddm2`` came out 0.44 to
0.57 ns late at ss (an earlier version of this record said early; a
negative offset is a late sink). The cause is traced in
``runs/clock_trunk.rst`` section 7: the last trunk repeater of
``u_doppler``'s region stood 506 um from its heads, behind a feed net that
the router took round the bit buffer.

8. ECO with a full global route, routed and signed off (``s65e``)
-----------------------------------------------------------------

``s65e`` is a copy of ``s65``'s route put through ``make eco-own
ECO_GLOBAL_ROUTE=full`` (12 threads, the defaults otherwise: diodes,
legalization reach 20 um), then finish, ``make gds-own`` and
``SIGNOFF_BUILD=0 make signoff``. Its repair on the extraction of the
first route was the same as in sections 5 and 6 (setup +0.039 ns, hold
+0.115 / +0.022 ns, 222 slew pins). The full global route overflowed by
633, and the detailed route converged to zero violations after 28
iterations (the first route took 22), about two hours of 12 threads
beside another run::

    107,619  77,836  73,523  26,124  10,314  5,752  3,057  2,045  1,456  1,119
        545     283     158     152     111     96      88     241     76     16
         11       5       5       5       5      5       5       0

The ECO's own figures on the extraction of its new route (``eco.rpt``),
and the sign-off run (24 checks passed; failed routing, antenna, drc,
slack, electrical):

==================================  ================  ================
Figure (ss unless given)            ``s65`` first     ``s65e``
                                    route
==================================  ================  ================
Setup (endpoints, TNS)              -1.060 ns (60,    -1.327 ns (58,
                                    -18.25)           -37.62)
Hold, worst of ss / tt / ff         -0.097 ns         +0.007 ns
Slew pins at ss / tt / ff           6,184 / 48 / 12   2,787 / 144 / 55
Capacitance pins at ss              18                20
Antenna nets                        399               325
Port-register skew                  0.797 ns          passes
Skew at ss / ff                     0.975 / 0.525 ns  0.826 / 0.354 ns
Insertion at ss, min / max          2.763 / 3.737 ns  2.766 / 3.592 ns
Offsets within 0.15 ns, ss / ff     4 / 6 of 9        5 / 7 of 9
DRC and routing                     pass              m3.6 / Min_Area
                                                      met3: 2,546; m1.1
                                                      9, m1.2 3
==================================  ================  ================

What the sign-off shows:

* Every wire was routed anew, so the repair, made on the first route's
  extraction, no longer fits the wires that it gets: setup came out
  0.267 ns worse than without the ECO (worst path
  ``u_time_base.cur_slot[0]`` to ``u_loop/late_q_part[10]``), and the slew
  pins fell only to 2,787 (median 0.83 ns over them, spread over the
  channels, replicas, settings registers and loop unit).
* The worst slews (9.6 and 5.9 ns) are stubs that the ECO made: a diode
  was put on the net of a violating pin before the repair, the repair then
  buffered that net and left the diode alone on the old driver's side, 509
  um away at the bit buffer's ``addr1[7]`` (``wire7609`` driving
  ``eco_antenna_diode_537`` and nothing else). The diodes must follow the
  repair.
* The 2,546 met3 minimum-area violations and the few met1 ones are patches
  that the ECO lost: it wrote its database after extracting, and the
  extraction drops the detailed router's patches. The first route, written
  by the stock step, passes DRC.
* Hold now passes at every corner, and the new clock routes took the
  port-register skew within its limit; the tree's skew and offsets are
  still off for the cause of ``runs/clock_trunk.rst`` section 7.

Fixed in ``flow/eco.tcl`` and ``flow/antenna_diodes.tcl`` after this run:
the database is written before the extraction, and the diodes go in after
the repair, each on the net that its pin has then (``insert_antenna_diodes``
had taken the net that the antenna report names), legalized together with
the repair's cells. A first probe with the diodes moved after the repair
stopped in the diodes' own legalization (``DPL-0033``: the repair's cells
were not legal yet and were held in place), which led to the joint
legalization. The second probe (``ECO_PROBE_GRT=1`` on a copy of ``s66``'s
route, 12 threads, incremental global route) ran through: repair to setup
+0.026 ns, hold +0.231 / +0.025 ns and 274 slew pins on the extraction,
569 diodes at 569 pins, 861 cells added and 605 resized, 7,526 changed
nets. The write before the extraction comes after the detailed route and
has not been run yet. ``ECO_GLOBAL_ROUTE`` stays
``incremental`` and ``FLOW_ECO`` stays 0: neither mode has given a
sign-off better than the first route, the full one because the repair no
longer fits the new wires, the incremental one because its detailed route
does not converge (section 5).

9. ECO with the unchanged wires kept (``s66i``), and the full form with a still repair (``s66j``)
---------------------------------------------------------------------------------------------------

``signoff help closing`` describes a post-route round that removes only
the wires of the nets whose pins changed or moved and lets the detailed
router route those nets around the others, with the unchanged cells locked
during legalization. ``flow/eco.tcl`` gained that form as
``ECO_DETAILED_ROUTE=incremental``; the earlier form, which removes every
signal wire and routes the whole design again from the guides, is
``ECO_DETAILED_ROUTE=full``. Both runs below start from a copy of ``s66``'s
routed database, with ``ECO_LEGALIZE_REACH_UM=0`` (only the repair's 1,466
added and resized cells move; every other cell is locked).

The repair itself gave the figures of the section 8 probe: on the
extraction, setup -0.781 ns, 6,312 slew pins; after ``repair_design``,
``repair_timing -setup`` and ``-hold`` on its own estimate, setup +0.026
ns, hold +0.231 / +0.025 ns (ss / ff), 274 slew and 13 capacitance pins;
861 cells added, 605 resized. With no neighbour free to move, 2,642 nets
changed (7,526 with a reach of 20 um). The repair's incremental global
route had already removed the changed nets' wires, and 1,162 unchanged
nets lost theirs for an extended point, so 3,804 nets were left to route
and 90,864 kept their wires.

``s66i``, incremental form (12 threads; the first iteration of each try
stopped, read from ``-output_drc`` and the router's log):

===================================================  ====================
Try                                                  First iteration
===================================================  ====================
Kept wires ROUTED, their guides cleared              1,030,742 violations
                                                     (496,104 met2
                                                     shorts)
Kept wires FIXED, their guides cleared               215,456 violations
                                                     (114,454 met2 shorts)
===================================================  ====================

The router reads a net whose wire is ROUTED as having an initial route and
skips such nets only where it takes nets from their guides. A net whose
wire lies in a worker's box still joins that worker and is ripped up and
routed again, and without guides it was routed across the rails:
``clknet_2_0__leaf_clk_core_gated_57``, an untouched leaf net, came out
with 69 um of met1 for 50 and shorted VDD, VSS and cell pins. A net is
fixed for the router when its wire's paths are of the FIXED type
(``dbNet setWireType`` does not reach them), so ``flow/route_edit.tcl``
now rewrites a wire with every path FIXED or ROUTED
(``set_wire_paths_type``). Its read-back comparison flagged 42,450 of the
90,864 wires while the rewrite still wrote a junction's point twice; fixed,
all 90,864 read back the same, FIXED and back to ROUTED, in 68 s. With the
kept wires FIXED, the router left them in place but routed the changed
nets through them: ``net2438`` (a changed net of 26 pins) shorts the
fixed nets of ``g_rep[1].u_row`` that it crosses. The qe run of
``runs/layer_rc.rst`` section 4, which kept every net's guides, had
130,644 violations at 30% of its first iteration. None of the three forms
gives a route that the later iterations can clean, so the incremental form
stays an option and ``full`` stays the default.

``s66j``, full form (incremental global route of the changed nets, every
signal wire removed, 12 threads): the detailed route from the guides, with
the unchanged nets' guides those of ``s66``'s route, against the earlier
ECO routes (violations after each iteration):

=========================  =========================================================
Route                      Iterations 0 to 7
=========================  =========================================================
``s65`` first route        105,163 74,641 71,845 24,303 8,991 3,941 2,224 1,243
``s65`` ECO, reach 20 um   162,099 122,294 114,460 53,418 29,411 21,424 16,902 13,927
``s65e``, full global      107,619 77,836 73,523 26,124 10,314 5,752 3,057 2,045
``s66j``, reach 0          130,083 96,296 92,171 38,207 18,728 10,909 7,126 5,621
=========================  =========================================================

Iterations 8 to 12 of ``s66j`` left 4,384, 3,598, 1,807, 1,215 and 978
violations (``s65``'s first route: 739, 519, 208, 72 and 47 after
iterations 8 to 12; ``s66``'s own route reached 0 after 33). From
iteration 9 on, most of each iteration ran on one thread: 14, 12, 19 and
28 minutes of wall time for 41, 35, 32 and 39 minutes of processor time
on 12 threads (the load average stood at 1), and the router's peak memory
rose from 9.6 to 11.3 GB: a few workers held each iteration up. The
fourteenth iteration (iteration 13) had not passed 20% after about 25
minutes when the run was stopped, so ``s66j`` has no routed figures. Taking
the neighbours out of the legalization cut the changed nets from 7,526 to
2,642 and the early iterations came closer to the first route's than on
``s65`` (iteration 7: 5,621 against 13,927), but the route did not close.
The router writes its violations only at the end, so the same ECO was
run again as ``s66k`` with ``ECO_DRT_END_ITER=4``. Its route repeated
``s66j``'s exactly (130,083, 96,296, 92,171, 38,207 and 18,728 after
iterations 0 to 4; 12 threads), and the report lists 15,459 violations
after iteration 4, 77% of them on met1 (7,867 shorts, 4,021 spacing).
They lie in the west zone's north band and at the bit buffer's north-west
corner, the corner where the global route overflows (100 um squares,
lower-left corner in um):

==================  ==========  ==============================
Square              ``s66k``    ``s66``'s own route after 5
                    after 4     iterations (3,713 in all)
==================  ==========  ==============================
(200, 1,000)        1,075       106
(300, 1,400)        1,011       91
(100, 1,400)        1,010       164
(200, 1,400)        981         294
(400, 1,400)        725         58
(800, 1,500)        636         262
==================  ==========  ==============================

The nets with the most violations are the settings registers' gain buffer
nets (``u_cfg_regs/net263`` to ``net266``, 44 pins each, driven by
``buf_12``) and two ``u_loop`` and ECO buffer nets. The four gain nets
are the same nets, with the same pins, as on ``s66``, so the ECO's repair
did not make them; routing the whole design again puts the same crowded
band back in play, and the edits near it (``net7639``, the ECO's
``buf_16`` of 29 pins) add to it. ``FLOW_ECO`` stays 0.

10. The full-form ECO on ``u1`` (run ``u1e``)
---------------------------------------------

``u1``'s route converged in 15 iterations (runs/gain_trees.rst), so the
full-form ECO with only the repair's cells moving (``make eco-own
ECO_LEGALIZE_REACH_UM=0``, 8 threads) was run on a copy of its routed
database. Its repair, on the extraction of ``u1``'s wires:

====================  ===========  ================  =====  ====
Step                  Setup ss     Hold ss / ff      Slew   Cap
====================  ===========  ================  =====  ====
routed (extracted)    -0.790       +0.238 / +0.010   2,595  16
repair_design         -0.790       +0.238 / +0.010   67     14
repair_timing setup   0.000        +0.238 / +0.010   67     14
repair_timing hold    0.000        +0.249 / +0.021   67     14
====================  ===========  ================  =====  ====

(TNS -119.4 ns before, 0 after.) It added 399 cells, resized 372 and
placed 295 diodes at the routed design's antenna-violating pins; the 771
edited cells were legalized alone (largest move 436 um, half-perimeter
wire unchanged) and 1,687 nets changed (``s66j``: 2,642). The detailed
route of the whole design from the guides:

======================  ============================================================
Iterations              Violations after each
======================  ============================================================
0 to 7                  94,741  65,478  63,439  19,804  5,959  2,980  1,636  1,197
8 to 16                 847  533  312  176  106  75  63  62  62
======================  ============================================================

It followed ``u1``'s own route with a lag (``u1``: 327 after iteration 7,
0 after 14), ran at 4 to 13 minutes an iteration, and from the fourteenth
iteration on stalled at about 62 violations; it was stopped in its
eighteenth iteration, after 1 h 55, so
``u1e`` has no routed or sign-off figures. It converged much further than
``s66j`` (978 after 13 iterations) on the less congested placement.
``FLOW_ECO`` stays 0.
