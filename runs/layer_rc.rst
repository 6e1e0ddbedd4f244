Estimate against extraction: fitted layer RC (runs q108c, qe, fz)
=================================================================

1. The gap (run ``q108c``)
--------------------------

Sign-off of ``q108c`` counted 6,098 pins over the 0.75 ns slew limit at ss,
where the repair pass at global route had left 44 on its own estimate. Two
probes on ``q108c``'s databases (one thread each, probe script not kept)
read the slew of every pin in sign-off's ss violator list (6,116 pins,
94 of them SRAM inputs at the views' 0.04 ns):

* on the last global-route pass (``5_1_grt.odb``, ``estimate_parasitics
  -global_routing`` with the platform's layer values) 645 pins were over
  the limit; the repair pass had routed the database before its own edits,
  so 44 is the figure of a different route;
* on the routed database with sign-off's ss SPEF (OpenRCX, the kit's
  maximum rules) the 6,116 sign-off pins; their extracted slew was 1.26
  times the estimate (median; 1.13 at 10%, 1.37 at 90%), and their
  estimated slew 0.61 to 0.75 ns (10% to 90%): nearly every one was
  just under the limit on the estimate.

``report_net`` of two of the worst nets gave wire capacitance 475 fF
estimated against 584 fF extracted (``u_loop/net952``) and 376 against
515 fF (``g_chan[0].u_channel/net5529``).

2. The fit (``make -f flow/flow.mk layer-rc``)
----------------------------------------------

``scripts/layer_rc.tcl`` writes, for every signal and clock net of a routed
run, the estimate's and the maximum extraction's wire capacitance and
resistance and the net's global-route length per layer (the flow's own
``write_rc_csv`` from ``$FLOW_HOME/util``). ``scripts/layer_rc_fit.py``
fits the capacitance and resistance per micron of met1 to met4 (least
squares, nets of 50 um or more, cuts at the kit's ohms) and writes
``flow/layer_rc.tcl``; li1 and met5 carry under 1% of the wire and keep
the platform's values scaled by the mean ratio. On ``q108c`` (19,486 nets):

=====  ==================  ==================  ==================  ==================
Layer  C platform (fF/um)  C fitted (fF/um)    R platform (ohm/um)  R fitted (ohm/um)
=====  ==================  ==================  ==================  ==================
met1   0.172               0.177               0.893               1.659
met2   0.136               0.191               0.893               1.598
met3   0.215               0.238               0.157               0.223
met4   0.148               0.227               0.157               0.236
=====  ==================  ==================  ==================  ==================

Estimated over extracted wire capacitance, summed by net length (platform
/ fitted): under 50 um 1.512 / 1.665 (75,033 nets), 50 to 200 um 0.947 /
1.082, 200 to 1,000 um 0.866 / 1.027, 1,000 um and over 0.814 / 0.983.
Short nets stay overestimated (the global route's gcell lengths); long
nets, where slew and setup are lost, now match. The fitted resistance also
absorbs the detailed route's extra length and vias over the global route's.

The same probe on the last global-route pass with the fitted values gave
5,487 pins over the limit (645 with the platform's), and the extracted
slew of the 6,116 sign-off pins was 1.06 times the estimate (median; 0.98
at 10%, 1.13 at 90%). The project's estimates (repair at global route,
clock ECO, post-route ECO, probes) now read ``flow/layer_rc.tcl``
(``LAYER_RC_TCL``); the stock placement and tree stages keep the
platform's values. Slew repair aims 15% under the limit and capacitance
repair 10% (``SLEW_MARGIN``, ``CAP_MARGIN``), for the remaining spread and
for the last pass's route, which differs from the repair pass's.

The fit script was seen to fail on a table cut short (``FAIL layer_rc_fit
...: 2 fields, expected 19``) and on a field that is not a number.

3. Run ``fz``: the frozen outline with the fitted values and 15% margins
-----------------------------------------------------------------------

``fz`` is the first run on the frozen outline (``FROZEN_DIE_UM``), with
the fitted values in the project's estimates and a 15% slew and 10%
capacitance margin in every repair. It was stopped at the start of its
detailed route. The repair pass at global route:

====================  ===========  ================  =====  ====  ======
Step                  Setup ss     Hold ss / ff      Slew   Cap   Cells
====================  ===========  ================  =====  ====  ======
before                -4.178       +0.221 / -0.080   9,509  88    95,450
repair_design         -1.583       +0.221 / -0.080   29     1     96,749
repair_timing         -0.068       +0.252 / +0.020   29     1     96,786
====================  ===========  ================  =====  ====  ======

The tool's lines: ``RSZ-0039 Resized 3011 instances``, ``RSZ-0038 Inserted
1299 buffers in 1896 nets`` (``q108c``'s pass added 242 cells). The
legalization after it (``detailed_placement -max_displacement 600``) moved
10,732 cells by 194,571 um in all, 559 of them by 100 um or more (666 of
the cells moved 50 um or more are ``g_rep[1].u_row`` cells from the
south-west corner, sent up to 367 um), and raised the half-perimeter wire
from 4.142 to 4.393 m (6%; ``q108c``: 0%). The global route's wire rose
from 6.68 m (repair pass) to 7.15 m (diode pass), and its overflow from 386
to 10,396 (diode pass) and 10,598 (last pass; ``q108c``: 533, 510, 496).
With that overflow the run was stopped rather than detail-routed.

Diagnosis: the repair itself reached its targets; the overflow came from
placing its edits in a full placement. The fix taken: the fitted values
now serve the stock stages as well (``LAYER_PARASITICS_FILE``), so that the
placement's own repair (``3_4``) and the tree see the slew that the route
will have, and the global-route pass finds less to change; the signal wire
of placement estimates is the fitted values averaged by each layer's share
of the routed signal wire (met1 38%, met2 29%, met3 23%, met4 9% on
``q108c``); the margins apply only at the global-route repair pass (10%
and 10%, ``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``).

4. Post-route repair on ``q108c`` (run ``qe``), first form
----------------------------------------------------------

``make eco-own`` on a copy of ``q108c``'s routed database (run ``qe``, 3
threads) extracted the routed wires and gave exactly sign-off's figures
(setup -1.291 ns, hold -0.278 / -0.176 ns, 6,116 slew and 12 capacitance
pins), then on its own estimate (extracted wires for unchanged nets):

====================  ===========  ================  =====  ====
Step                  Setup ss     Hold ss / ff      Slew   Cap
====================  ===========  ================  =====  ====
routed (extracted)    -1.291       -0.278 / -0.176   6,116  12
repair_design         -1.114       -0.278 / -0.176   230    7
repair_timing setup   +0.048       -0.278 / -0.176   230    7
repair_timing hold    +0.048       +0.219 / +0.021   230    7
====================  ===========  ================  =====  ====

It added 675 cells and resized 1,771, and removed the wires of 5,909
changed nets and 1,086 with an extended point. The detailed router then
did not keep the other nets' wires: its track assignment took every net's
guides (373,211 vertical wires), and its first iteration reached 10% after
17 min 41 s and 30% with 130,644 violations after about 30 min, where
``q108c``'s route from the guides alone reached 30% with 22,457 after 2 min
12 s (13 threads). It was stopped. The stage now removes every signal wire
and routes the whole design again from the guides (the unchanged nets'
guides are those of the routed original), and no longer runs antenna
rounds by default, since each round is a full detailed route again.

5. Critical nets in the global route (probes on ``q108c``)
----------------------------------------------------------

Probe ``C2`` of ``runs/route_detours.rst`` (``-critical_nets_percentage
10``) had given exactly the figures of the probe without it. The router
orders nets by their slack, and the probe had estimated no parasitics
before routing, so every net had the same slack. Two probes now routed
``q108c``'s diode-pass database (``4_cts_diodes.odb``, 10 rounds, 1
thread, ``make grt-probe``), one without critical nets and one with 10%
after ``estimate_parasitics -placement`` on the fitted values; figures on
the router's wires with the fitted values:

==============  ========  ========  ===============  ===============  =====
Probe           Overflow  Wire (m)  Detoured nets    Setup ss (ns)    Slew
==============  ========  ========  ===============  ===============  =====
critical 0%     496       6.556     1,433            -1.736           5,487
critical 10%    434       6.509     1,383            -1.579           5,343
==============  ========  ========  ===============  ===============  =====

Hold at ss / ff on the router's wires: -0.589 / -0.574 ns without, -0.015
/ -0.213 ns with (435 and 61 endpoints). The first probe repeats
``q108c``'s last pass exactly (496). Without critical nets, 10 clock trunk
nets were among the detoured (``clk_core_trunk_47``: 4,906 um of guides
for 942 um between its two pins; ``_11``, ``_28``, ``_25``, ``_31``,
``_9``, ``_15``, ``_29``, ``_17``, ``_53``); with 10%, two
(``clk_core_trunk_19``: 2,700 um for 918 um; ``_32``: 2,662 for 1,129).
The global route now runs with ``-critical_nets_percentage 10`` on the
fitted placement estimate in all three passes (``GRT_CRITICAL_NETS``).

6. Runs ``h1`` and ``h2``: fitted values in every stage
--------------------------------------------------------

Both start from synthesis on the frozen outline with the fitted values in
every stage, critical nets at 10% and the 10% margins at the global-route
repair pass; ``h2`` adds timing-driven global placement
(``GPL_TIMING_DRIVEN=1``).

``h2``'s placer grew its virtual repair by 12,115 gcells (``GPL-0109``) and
raised its target density to 0.674; the tree stage's legalization then
failed (``DPL-0036 Detailed placement failed``, on flops of
``g_rep[1].u_row`` and ``g_rep[2].u_row``). Stopped there.

``h1``'s repair pass (first form, whole-placement legalization):

====================  ===========  ================  =====  ====  ======
Step                  Setup ss     Hold ss / ff      Slew   Cap   Cells
====================  ===========  ================  =====  ====  ======
before                -6.201       -0.266 / -0.415   5,134  92    96,298
repair_timing         -0.292       +0.225 / +0.021   64     0     97,102
====================  ===========  ================  =====  ====  ======

(``RSZ-0039 Resized 1817 instances``, ``RSZ-0038 Inserted 686 buffers in
1254 nets``.) The placement stage's own repair, now on the fitted values,
had already added cells (96,298 against ``fz``'s 95,450 at the same
point), and the repair pass had half ``fz``'s edits, but its legalization
again raised the half-perimeter wire by 7%: it moved 654 cells by 100 um
or more, and 932 of the cells that it moved 50 um or more are
``g_rep[1].u_row`` and ``g_rep[0].u_row`` cells from the south-west corner
(x 0 to 300, y 0 to 200 um). Overflow 689 before the repair, 16,747 on the diode pass (wire
6.75 to 7.26 m); stopped.

Cause: the south-west corner is full. On ``h1``'s tree database the cell
area in 50 um squares of x 0 to 450 and y 0 to 450 um is 76% to 107% of
the square. The placer starts at a target density of 0.68 with no filler
area left (``GPL-0060 Total filler area: 0.000``), and its routability
mode raises the target step by step towards 0.91 before reverting to its
least congested step. Every cell that the repair adds or enlarges there
has no free site near it, so a legalization of the whole placement shifts
chains of cells by up to 370 um.

Fix: the repair pass now legalizes only its added and resized cells, with
every other cell locked (``legalize_edited``, as the post-route ECO
does).

7. ``h1`` again: edited cells legalized alone; the values' use narrowed
----------------------------------------------------------------------

``h1``'s global route was run again from its tree database with the repair
pass legalizing only its edits (2,645 cells added or resized, the rest
locked). Repair figures as before (setup -0.316 ns, hold +0.225 / +0.021
ns, slew 65 pins on its estimate, 97,096 cells); the legalization moved an
edited cell up to 829 um and raised the half-perimeter wire by 4% (7%
before). The diode pass overflowed by 3,617 (met1 839, met2 1,383, met3
1,069, met4 326; wire 7.06 m) against 689 before the repair, so the run was
stopped before its last pass.

Cause of the many edits: the fitted values match long nets but estimate
the wire capacitance of nets under 50 um at 1.67 times the extracted
(section 2), and those are four nets in five. The repair at placement and
at global route then fixes short nets that the extraction finds in order,
and each edit in the full placement costs wire. The post-route repair of
run ``qe`` (section 8) edited about 1,000 cells, on extracted wires.

The stock stages, the tree's clock ECO and the repair pass at global route
are back on the platform's values with no margins, as in ``q108c``; the
fitted values serve the post-route ECO (for the changed nets, whose wires
it estimates) and the probes. The global route keeps the critical nets
(section 5; its slack now on the platform's placement estimate) and the
repair pass keeps the edited-cells legalization.

8. Post-route repair on ``q108c`` (run ``qe``), routed again from the guides
----------------------------------------------------------------------------

The stage of section 4 was changed to remove every signal wire and route
the whole design again from the guides. A first attempt removed the wires
before the incremental global route, which then routed every net again in
its maze stage and had not ended after 10 minutes; it was stopped, and the
wires are now removed after it. The run that followed (``qe``, 6
threads, fitted values for the changed nets, no margins):

====================  ===========  ================  =====  ====
Step                  Setup ss     Hold ss / ff      Slew   Cap
====================  ===========  ================  =====  ====
routed (extracted)    -1.291       -0.278 / -0.176   6,116  12
repair_design         -1.108       -0.278 / -0.176   246    7
repair_timing setup   +0.001       -0.278 / -0.176   246    7
repair_timing hold    +0.001       +0.219 / +0.021   246    7
====================  ===========  ================  =====  ====

366 cells added and 621 resized; legalized alone, they moved up to 187.5
um and left the half-perimeter wire unchanged (``delta HPWL 0 %``). 2,510
nets changed and took a new global route, and the wires of all 92,374
routed signal nets were removed. The detailed route's first three
iterations ended at 113,316, 80,980 and 76,501 violations, against
101,622, 70,270 and 68,046 in ``q108c``'s own route from its guides, so
the route from the kept guides behaves as a first route does. It was
then paused to give its threads to run ``h3`` and ended there; its result
and its sign-off figures are not known. The repair's own figures rest on
the fitted values for the 2,510 changed nets and on extraction for the
rest.

9. Run ``h3``: routed and signed off on the frozen outline
----------------------------------------------------------

``h3`` takes ``fz``'s placement (platform values, no margins; the
floorplan and placement scripts and settings are those of the current
flow) and runs the tree, the global
route with critical nets at 10% and the repair pass legalizing its edits
alone, the detailed route at 14 threads, fill and GDS. Repair pass: setup
-1.864 to -0.149 ns, slew 3,974 to 34 pins and hold +0.248 / +0.023 ns on
its estimate, 1,105 cells added or resized (95,450 to 95,771 cells), the
legalization moving edited cells up to 622 um (40,683 um in all) and
raising the half-perimeter wire by 1%. Overflow 438 (repair pass), 580
(diode pass), 533 (last pass; wire 6.79 m). Three trunk nets kept a detour
(``clk_core_trunk_19``: 3,079 um of guides for 1,297 um between its pins;
``_45``, ``_26``). The detailed route converged: 105,149 violations after
iteration 0, 22,280 after 3, 1,108 after 8, 0 after 18 (81 minutes).
Layout picture: ``runs/h3_route.png``.

``make signoff`` on it (``SIGNOFF_BUILD=0``, ``runs/signoff.csv``):
SIGNOFF FAIL with 25 checks passed; failed antenna, slack, clocks and
electrical; goals now pass (die 4,021,452 um2). Own checks: all pass but
``macro_routes`` (overflow 533) and ``clocks``.

==================================  ================  ================
Figure                              ``q108c``         ``h3``
==================================  ================  ================
Setup at ss (endpoints)             -1.291 ns (18)    -6.176 ns (170)
Hold at ss / tt / ff                -0.278/-0.264/    +0.040/-0.063/
                                    -0.176 ns         -0.064 ns
Port-register skew at ss            0.648 ns          0.363 ns
Skew at ss / ff                     1.001 / 0.511 ns  0.660 / 0.356 ns
Insertion at ss, largest            3.932 ns          3.656 ns
Offsets within 0.15 ns of plan      14 of 18          17 of 18
Clock-pin slew at tt                128 ps            180 ps (34 pins)
Slew pins at ss / capacitance       6,098 / 12        6,535 / 50
Antenna nets                        378               392
IR drop, VDD                        0.59%             0.48%
==================================  ================  ================

The clock figures and hold follow the trunk nets leaving their detours.
Setup, slew and the clock-pin slew are lost inside ``g_rep[1].u_row``: its
worst path runs through small gates driving 110 to 213 fF (``_3606_``,
a ``nand4_1``, at 3.27 ns of slew) in the south-west corner, where the
repair pass found no free site near its edited cells and placed them up to
622 um away. The corner needs room before any repair there: a density cap
on it like the bit buffer's corner, or a lower density for those rows, is
the next change; and the post-route repair (section 8) the stage after the
route.
