===========================================================
Clock nets, antenna passes and gate enables at global route
===========================================================

1. Clock nets at global route
-----------------------------

Every global route of ``grt-own`` so far reported ``[INFO GRT-0019] Found 0
clock nets``, on ``r3`` and ``r4`` alike. The step read the database
without the constraints, so the router could not tell the tree from the
signals. The clock layer range (``MIN_CLK_ROUTING_LAYER`` met2) never took
effect, and the trunk was routed as signal nets, which fits the 3.6 mm
detour of ``clk_core_trunk_16`` on ``r3`` (1,222.8 um between its pins,
3,605.5 um of wire after the detailed route, and a guide that already
spanned 1,007 x 1,152 um).

``flow/global_route.tcl`` now reads the Liberty views and the SDC before
every pass. On the repaired database of ``r4``, routed in a probe at 3
threads with the flow's settings:

======================  ==============  ==============
Figure                  No constraints  Constraints
======================  ==============  ==============
Clock nets found        0               2,805
Overflow                1,197           1,090
Antenna nets / pins     780 / 1,096     773 / 1,053
======================  ==============  ==============

The probe without constraints gave the same overflow and antenna count as
the route pass of ``r4`` at 12 threads, so the figures repeat across thread
counts on one database.

2. Antenna passes
-----------------

The global router's check predicts the routed count closely: on ``r3`` it
found 760 nets (1,109 pins) on the guides and the sign-off check 712 nets
(1,103 pins) on the detailed route, 938 of the 1,137 violations on met3,
all on side area against the ratio of 400.

Two passes that need no incremental global route were tried.

* Diodes (``GRT_DIODES``, ``flow/antenna_diodes.tcl``). A pass of its own
  routes the repaired database, reads the violating pins from
  ``check_antennas``, places a ``sky130_fd_sc_hd__diode_2`` at each, and
  legalizes the diodes alone. The last pass then routes the database with
  its diodes from the start. Run ``r4d`` (``r4``'s tree without repair, 2
  threads) placed 1,157 diodes, 11 of them more than 20 um from their pin
  (at most 430 um). The antenna check fell from 822 to 402 nets, and the
  overflow rose from 775 to 1,572, with most of the new overflow in bins of
  zero capacity over the bit buffer and ``u_ddm2``. No diode lies within
  10 um of a macro. One run cannot tell whether the rise comes from the
  diodes' pins or from the router's response to any change of the netlist.
* Jumpers (``GRT_JUMPERS``). ``repair_antennas -jumper_only`` on the last
  pass lifts the wire next to a violating pin to the layer above on the
  global route itself. On ``r4``'s repaired database it placed 260 jumpers
  on 229 nets in 124 s, and the violations fell from 780 to 587.

The global router CUGR (``global_route -use_cugr``) ran in 18 s on the same
database but left 65,492 nets with overflow, so it was not pursued.

Neither pass has been judged after a detailed route, which alone decides
the antenna check.

3. Run r5: new enables, clock nets, diodes and jumpers
------------------------------------------------------

Run ``r5`` is the first RTL step of the clock-gate enable change (design
review section 4: strobe copies and ``dump_valid`` in the enable) on a
placement of its own at 3 threads. Its first global route ran before the
constraints were read at global route, its diodes and last passes after.
The repair pass of ``grt_repair.rpt``:

===========================  ================  ================
Figure                       Before repair     After repair
===========================  ================  ================
Setup at ss / ff (ns)        -2.668 / +2.590   -0.535 / +2.607
Hold at ss / ff (ns)         -0.630 / -0.583   +0.237 / +0.020
Total negative setup (ns)    -418.9            -2.8
Failing setup endpoints      856               15
Slew / capacitance pins      5,130 / 50        133 / 2
Hold buffers (% of cells)    0.013             0.277
===========================  ================  ================

Against ``r4`` (-1.079 ns and -9.4 ns after repair, 14 endpoints) the worst
setup after repair is 0.54 ns better. The setup repair took 2,222 s, and the
worst endpoint is still a channel gate's enable (``g_chan[1]``), now from
the time base's ``frame_cycle`` and ``nxt_zero`` (0.008 and 0.033 ns at
the placement estimate), which the second RTL step moves into the
channels.

The antenna passes on ``r5``:

==========================  ========  ===================
Pass                        Overflow  Antenna nets / pins
==========================  ========  ===================
Repair, first route         2,077     --
Diodes (1,076 placed)       2,131     744 / 1,076
Last route, before jumpers  2,063     375 violations
Last route, 111 jumpers     2,063     283 / 402
==========================  ========  ===================

Here the diodes left the overflow where it was (2,131 before, 2,063
after), unlike ``r4d``, and the two passes together cut the violating nets
from 744 to 283. The overflow of ``r5``'s placement is about twice that of
``r1``'s (953 on the first route of ``r4``), from a new synthesis and
placement of nearly the same netlist, so the floorplan sits close to its
routing limit. The floorplan and the RTL's wiring are still open (README
section 2). The last pass stopped after its antenna check
because its script was edited while it ran, so ``r5`` has no
``5_1_grt.odb``; its figures above are from the log.

4. Run r6: channel frame registers
----------------------------------

Run ``r6`` carries both RTL steps of the enable change (design review
section 4.1: each channel also keeps its own frame cycle, ``nxt_zero`` and
``nxt_ms_first``) on a placement of its own at 3 threads, with the
constraints read at every global-route pass. Its first tree stopped the
global route on GRT-0029 (``load_slew7545``, a ``sky130_fd_sc_hd__probe_p_8``
placed by the trunk's ``repair_design`` before the stock step sets its
excluded cells), so the tree was built again with the exclusions set in
``flow/pre_cts.tcl``.

On the placement estimate at ss of the tree database, the worst gate
enable has 0.335 ns of slack (``r4``: 0.036 ns, ``r5``: 0.008 ns), and the
worst paths of 182 of the 259 enable pins now start at registers of the
channels themselves (the worst at ``g_chan[0]``'s own ``frame_cycle[0]``).
The repair pass:

===========================  ================  ================
Figure                       Before repair     After repair
===========================  ================  ================
Setup at ss / ff (ns)        -2.678 / +2.368   -0.899 / +3.067
Hold at ss / ff (ns)         -0.403 / -0.451   +0.198 / +0.021
Total negative setup (ns)    -97.1             -3.1
Failing setup endpoints      145               6
Slew / capacitance pins      5,218 / 48        60 / 7
===========================  ================  ================

The first global route overflowed by 2,120. Before repair the failing
setup endpoints fell from 856 (``r5``) to 145, and the setup repair took
306 s against 2,222 s. Its worst endpoint is still a cloned gate's enable
(``clk_core_gate_clone_175/GATE``, -0.899 ns on the global-route
estimate), now limited by the wire from the channel to its clones, and by
the gate's clock arriving at the trunk ahead of its registers' clocks.

The antenna passes on ``r6``, with the constraints read in every pass:

==========================  ========  ===================
Pass                        Overflow  Antenna nets / pins
==========================  ========  ===================
Repair, first route         2,120     --
Diodes (1,098 placed)       2,308     779 / 1,098
Last route, before jumpers  2,266     439 violations
Last route, 109 jumpers     2,266     348 / 483
==========================  ========  ===================

``r6`` has its ``5_1_grt.odb`` and route guides, ready for a detailed
route, which has not been started.

5. Why the diodes miss, and the stock repair on ``r7``
------------------------------------------------------

On ``r7`` the diode pass placed 1,081 diodes at the violating pins of its
own global route (777 nets), and the last route still found 303 nets (420
pins) after its jumpers. Only 58 of those 420 pins and 89 of the 303 nets
broke a rule on the diode pass's route: a new route of the same placement
moves the long wires, so most of the last pass's violations are new. The
verbose check of the last route (``check_antennas -verbose``) gives 1,444
pins within 70% of a limit and 2,898 within 50%.

The stock repair with a margin was tried on the last pass of ``r7`` (run
``r7a``, ``GRT_ANTENNA_REPAIR=1``, ``repair_antennas -iterations 5
-ratio_margin 30``, 3 threads)::

    [INFO GRT-0012] Found 916 antenna violations.
    [INFO GRT-0012] Found 696 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.

Its incremental route after the second round had not ended after 25
minutes and was stopped, as on ``base`` and ``r2a``.

Diodes placed with a margin on the diode pass, at every pin within some
fraction of a limit, were judged on paper from the verbose check of the
diode pass's route (``4_cts_diodes.odb``) against the 420 pins that break
a rule on the last route. The table gives, for each fraction, how many of
those 420 pins it would have covered and how many diodes it would place:

============================  =================  ==============
Pin within this of a limit    Last-route pins    Diodes placed
============================  =================  ==============
100% (the present pass)       53                 316
70%                           149                1,434
50%                           210                3,014
30%                           259                6,896
============================  =================  ==============

Even 6,896 diodes would leave 161 of the 420 pins, so a margin is not
taken. The antenna count can only be closed on the route that the
detailed router follows, which needs an incremental route that ends.

6. Where ``s66``'s routed violations come from, and a margin after all
----------------------------------------------------------------------

``s66``'s diode pass placed 887 diodes at the violating pins of its own
global route (657 nets). The last pass found 368 nets before its jumpers
and 265 nets (378 pins) after them, and the detailed route 405 nets (569
pins, ``drt_antennas.log``, the count that sign-off gives). Compared pin by
pin (names from the three ``check_antennas`` reports):

* 272 of the routed design's 569 violating pins already broke a rule on the
  last pass's wires, which nothing repairs: the jumpers are the last edit
  before the detailed route, and a diode there would need a route of its
  own;
* 331 of the last pass's 378 violating pins had not broken a rule on the
  diode pass's wires, and 47 had a diode and still broke one;
* 54 of the routed design's violating pins had a diode.

The verbose check of ``s66``'s last pass (``check_antennas -verbose`` on
``5_1_grt.odb``, 210,608 pins; probe script not kept) puts the routed
design's violating pins at these shares of their worst limit on that
pass's wires:

=======================  ===========  ==============================
Share of the limit       All pins     Pins violating after routing
=======================  ===========  ==============================
under 0.3                204,192      148
0.3 to 0.5               3,750        43
0.5 to 0.6               852          27
0.6 to 0.8               1,088        42
0.8 to 1.0               348          29
1.0 and over             378          272
not in the report        --           8
=======================  ===========  ==============================

So about half of the routed violations sit at pins that the global route
already shows over or near a limit, and a quarter at pins far under it,
which only the detailed route's own wires decide. Section 5 judged a
margin against the last route's violations alone and did not take it. The
routed count is the figure that counts, and the pins at 0.6 or more on the
global route hold 343 of its 569 pins for 1,814 pins in all, so the diode
pass now places a diode at every pin at 0.6 of a limit or more on its own
wires (``GRT_DIODE_MIN_RATIO``, flow/antenna_diodes.tcl
``antenna_pins_near``, reading the verbose report). On ``s66``'s last pass
the parser gave 1,814 pins at 0.6 or more and 378 over a limit, the counts
that the check itself gives (``ANT-0001``); on a report line that gives a
limit with no ratio before it, it stops with an error (seen on a three-line
bad report). The diode pass's wires differ from the last pass's, so the
gain is judged on the routed runs ``u1`` and ``u2`` below.
