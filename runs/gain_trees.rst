Gain trees and the placement estimate: runs ``u1`` and ``u2``
==============================================================

1. Where ``s66``'s slew pins are
--------------------------------

``s66``'s sign-off listed 6,373 pins over the slew limit at ss in
``max_slew.rpt`` (6,286 counted by the check, the rest SRAM inputs at the
views' 0.04 ns). A probe (OpenROAD on sign-off's ``final.odb`` with its ss
SPEF; probe script not kept) grouped them by the net that drives them:
825 nets, of which 100 hold half the pins and 200 hold 73%. By driver:

==============================  ========  ====
Driver cell                     Pins      Nets
==============================  ========  ====
``buf_12``                      3,719     156
``buf_16``                      211       24
``inv_16``                      209       5
everything else                 2,234     640
==============================  ========  ====

Nearly every ``buf_12`` driver is a ``gain*`` buffer with 35 to 44 loads.
These come from ``repair_design -pre_placement`` in
``flow/pre_global_place.tcl``, which buffers every high-fanout net by gain
before global placement, without any positions, so each buffer takes a
share of the loads wherever they will be placed. On ``s66``'s global
placement (``3_3_place_gp.odb``) there were 4,345 such buffers in 2,829
trees: 2,659 trees of under 50 loads (2,830 buffers), 170 of 50 to 1,000
loads, and two large ones, scan enable (13,503 loads, 702 buffers) and
the core reset (5,651 loads, 254 buffers). The loads of one buffer spread
over 800 to 1,100 um in ``u_cfg_regs`` and ``u_loop``; the resize step then
sized the buffers to ``buf_12`` and ``buf_16`` and added repeaters until
the placement estimate was just under the limit, and the routed wires put
them 10% to 25% over it. The worst pin, ``u_loop/_12758_/B`` at 3.79 ns,
is a load of ``gain2634``, 23 pins over 1,250 um. The worst setup path of
``s66`` (``u_time_base.cur_slot[0]`` to ``u_loop/carr_error[18]``, -0.781
ns) crosses five gain and repeater buffers before its logic.

The step exists for scan enable, the resets and the tie nets: the
timing-driven placer builds a Steiner tree of such a net for every buffer
it adds. The other trees only save the resize step some work.

2. The changes
--------------

* ``GAIN_TREE_MIN_LEAVES`` (flow/config.mk, flow/pre_global_place.tcl):
  after the gain buffering, each tree is traced from its root net, and the
  buffers of trees with fewer loads are removed again before global
  placement; the resize step's ``repair_design`` then buffers those nets
  from their placed loads. ``remove_buffers`` of this build removes every
  buffer of the design even when given a list (the first try removed
  4,417 cells for 3,377 listed), and a buffer next to a ``dont_touch`` cell
  stays; so the buffers to keep (port buffers, kept trees) are held with
  ``dont_touch`` while it runs, and the step stops with an error if a held
  cell goes or the count of removed cells differs from the list. At 1,000
  loads it kept the two large trees (956 buffers) and removed 3,370 of
  3,377 buffers; 7 next to port buffers stay.
* ``RESIZE_FITTED_RC`` (flow/pre_resize.tcl): the resize step estimates
  placed signal wire with the values fitted to the kit's maximum
  extraction (``flow/layer_rc.tcl``: 1.175 ohm and 0.200 fF per um,
  averaged by each layer's share of the routed signal wire) in place of
  the platform's met1 values (0.893 ohm, 0.172 fF per um). Only this step
  changes: here the placement still has room, and detailed placement
  legalizes every cell afterwards. The global-route repair pass keeps the
  platform's values, since the fitted ones overstate short nets there
  (runs/layer_rc.rst section 7).

Resize step (``3_4_place_resized``, ``repair_design``):

=======================  =========  ==========  ==========  ===========
Run                      Resized    Buffers     Area        Gain bufs
=======================  =========  ==========  ==========  ===========
``s66``                  2,453      2,647       +1.5%       4,345
``u2`` (fitted values)   2,944      3,393       +2.0%       4,345
``u1`` (both)            3,504      5,432       +3.1%       975
=======================  =========  ==========  ==========  ===========

``u1`` has 585 fewer buffers than ``s66`` in all (975 + 5,432 against
4,345 + 2,647). Both runs start from ``s66``'s floorplan (``u2`` from its
global placement) and take the diode pass with its new margin
(runs/grt_antenna.rst section 6).

3. Global route
---------------

Both runs took the tree of the current flow (``make cts``) and the three
global-route passes (repair, diodes with the 0.6 margin, last pass with
jumpers). Repair-pass figures are its own estimate (platform values) at
ss; overflow is at the stock adjustment, as ``make check-macro-routes``
reads it.

===================================  ============  ============  ============
Figure                               ``s66``       ``u2``        ``u1``
===================================  ============  ============  ============
Repair pass, slew pins before        3,166         1,344         1,439
Repair pass, setup before (TNS)      -1.024 (-6.8) -0.883 (-7.1) -0.837 (-69.1)
Repair pass, setup / hold ff after   +0.007/+0.022 +0.032/+0.024 +0.006/+0.022
Repair pass, cells added or resized  836           453           482
Overflow: repair, diode, last pass   506, 460, 511 604, 621, 578 425, 435, 424
Wire of the last pass                6.496 m       6.524 m       6.007 m
Diodes of the diode pass             887           2,243         1,798
Antenna nets, last pass, before /    368 / 265     290 / 223     230 / 178
after jumpers
===================================  ============  ============  ============

``u1``'s routing demand fell from 49.4% to 45.4% of the capacity: a net
buffered from its placed loads takes a tree along them, where a gain
buffer's loads came from anywhere in the net. Its large negative TNS
before the repair pass comes from the enables of ``u_loop``'s accumulator
(``loop_acc[*]/DE``, four nets of about 510 loads each), which the resize
step buffered for slew alone; the tree stage's setup repair had already
taken them to zero on the placement estimate (157 endpoints, 12 buffers
added, 14 cells resized, 2 cloned), and the repair pass took them to zero
again on its wires. The fitted values alone (``u2``) more than halved the
slew pins before the repair pass and its edits, but raised the overflow.

4. Detailed route
-----------------

Violations after each iteration (7 threads each, ``u1`` and ``u2`` side by
side):

=========  ==========================================================  =======
Run        Violations after iterations 0, 1, 2, ...                    Time
=========  ==========================================================  =======
``s66``    106,594  76,102  72,980  24,928  9,173  3,713  2,132        1 h 55
           1,420  1,053  893  396  182  93  56 ... 2 ... 0 (32)
``u2``     105,527  75,807  73,433  26,510  9,949  4,548  2,584        stopped
           1,702  1,167
``u1``     88,189  60,039  57,466  16,036  4,522  1,436  636  327      1 h 27
           207  146  71  28  10  10  0 (14)
=========  ==========================================================  =======

``u1`` converged in 15 iterations, against 33 for ``s66``, with 251 nets
breaking an antenna rule on its wires (``ANT-0002``; ``s66`` 405). ``u2``
followed ``s66``'s course and was stopped after nine iterations to give
its threads to the post-route ECO of ``u1``, so it has no routed figures.
Layout picture of ``u1``: ``runs/u1_route.png``.

5. Sign-off of ``u1``
---------------------

``make signoff`` with ``SIGNOFF_BUILD=0`` on ``u1`` (``runs/signoff.csv``):
SIGNOFF FAIL with 26 checks passed; antenna, slack and electrical fail.
Own checks: all pass but ``macro_routes`` (overflow 424) and ``clocks``
(largest insertion and two offsets at ss).

==================================  ====================  ====================
Figure                              ``s66``               ``u1``
==================================  ====================  ====================
Setup at ss (endpoints, total)      -0.781 ns (19, -4.0)  -0.790 ns (316, -119.4)
Hold at ss / tt / ff                +0.231/+0.050/+0.009  +0.238/+0.045/+0.010
Slew pins at ss / tt / ff           6,286 / 68 / 28       2,582 / 7 / 0
Capacitance pins at ss              16                    16
Antenna nets                        405                   251
Skew at ss / ff                     0.670 / 0.325 ns      0.565 / 0.236 ns
Insertion at ss, largest / mean     3.741 / 3.377 ns      3.718 / 3.420 ns
Offsets within 0.15 ns of plan      15 of 18              16 of 18
Routed wire                         4.86 m                4.44 m
Static drop, VDD                    0.48%                 0.53%
==================================  ====================  ====================

The slew pins left are spread more evenly: ``u_cfg_regs`` holds 789 (1,258
on ``s66``), ``u_loop`` 273 (1,050), each replica 95 to 158 (332 to 451).
The worst are SRAM data inputs (``u_segbuf/u_macro/din0[3]``, 1.645 ns),
whose sign-off limit is the constraints' 0.75 ns.

Every failing setup endpoint is an enable of ``u_loop``'s accumulator
(``loop_acc[*]/DE``). The worst path runs from
``g_chan[3].u_channel/sample_strobe`` through the channel's select logic,
two long ``buf_16`` wires into ``u_loop`` and then four ``buf_4`` stages
(``load_slew5124`` with 16 loads: 0.75 ns; ``wire5121``: 0.63 ns) to the
flop. On ``s66`` these four nets of about 510 loads were gain trees of
``buf_12`` and ``buf_16``; with ``GAIN_TREE_MIN_LEAVES`` at 1,000 the
resize step built them for slew alone, and the repair passes met them only
on their estimates. Keeping gain trees from about 500 loads would keep
these four and none of the smaller trees that carried the slew pins; not
run to global route only (``u3``, section 6).

6. Gain trees from 500 loads (run ``u3``, global route only)
------------------------------------------------------------

``u3`` runs ``GAIN_TREE_MIN_LEAVES=500`` from ``s66``'s floorplan to the
last global-route pass (3 threads), to keep the accumulator enables'
four trees (506 to 518 loads) as gain trees; it kept 6 trees (1,022
buffers) and removed 3,304 of 3,311 buffers. Resize step: 3,381 resized,
5,195 buffers, +3.0% area.

==================================  ==============  ==============
Figure                              ``u1``          ``u3``
==================================  ==============  ==============
Repair pass, setup before (TNS)     -0.837 (-69.1)  -1.469 (-45.2)
Repair pass, slew pins before       1,439           1,411
Repair pass, setup / hold ff after  +0.006/+0.022   +0.001/+0.047
Repair pass, cells edited           482             462
Overflow: repair, diode, last pass  425, 435, 424   441, 288, 359
Wire of the last pass               6.007 m         6.001 m
Diodes of the diode pass            1,798           1,790
Antenna nets, last pass, before /   230 / 178       228 / 184
after jumpers
==================================  ==============  ==============

Less total negative slack before the repair pass but a worse worst path,
whose endpoints were not read;
``u3`` was not routed, so whether the enables keep their margin on the
routed wires is open.

7. Why the repair pass's setup does not hold on the routed wires (``u1``)
--------------------------------------------------------------------------

The repair pass at global route closed ``u1``'s setup at +0.006 ns on its
estimate (the platform's layer values), and sign-off read -0.790 ns at ss
on the routed wires. A probe on ``u1``'s routed database (one thread,
ss liberty, the project's constraints in the functional mode, probe script
not kept) reported sign-off's worst path
(``g_chan[3].u_channel/sample_strobe`` to ``u_loop/loop_acc[127]/DE``)
twice:

* with sign-off's ss SPEF: -0.790 ns, as in sign-off;
* with ``estimate_parasitics -placement`` on the fitted values
  (``flow/layer_rc.tcl``): +0.029 ns.

The path has 28 stages and a data path of 10.7 ns (SPEF) in a 12.22 ns
period. On the estimate every stage was a little fast: the load
capacitance of its nets 10 to 20% under the extraction (for example
``wire6731`` 328 against 382 fF, ``load_slew5124`` 139 against 153 fF),
the delays 0.02 to 0.12 ns shorter. The launch and capture clock paths
moved alike (launch 3.756 against 3.736 ns, capture 3.297 against
3.235 ns). The error of each stage is within the fit's spread
(section 2 of ``runs/layer_rc.rst``), but over 28 stages it adds up to
0.8 ns. The repair pass's own estimate uses the platform's values, which
put long nets lower still (0.81 to 0.87 of the extraction from 200 um up).

A second probe read the same path on the last pass's database with its
guides loaded by ``read_guides`` and ``estimate_parasitics
-global_routing``; its load capacitance was a quarter to a half of the
extraction on most stages (+2.693 ns), far from both the placement
estimate and the repair pass's own figures, so that probe is not used.

The remedy taken: a setup margin on the repair pass alone
(``GRT_SETUP_MARGIN`` in ``flow/flow.mk``), tried at 0.5 ns in runs
``u4`` and ``u5`` (section 9) and now 0.5 ns by default. The cause of the path's length is taken out of the RTL in
section 10.

8. Sign-off of ``u3``
---------------------

``u3`` was routed from its last global-route pass (7 threads): zero
violations after 22 iterations in 1 h 36 min (``u1``: 15 iterations in
1 h 27), 4.43 m of wire. ``make signoff`` with ``SIGNOFF_BUILD=0`` gave
SIGNOFF FAIL with 25 checks passed (``u1``: 26); antenna, slack, clocks
and electrical fail. ``runs/signoff.csv`` stays ``u1``'s.

==================================  ========================  ========================
Figure                              ``u1``                    ``u3``
==================================  ========================  ========================
Setup at ss (endpoints, total)      -0.790 ns (316, -119.4)   -1.232 ns (342, -220.9)
Hold at ss / tt / ff                +0.238/+0.045/+0.010      +0.329/+0.111/+0.044
Slew pins at ss / tt / ff           2,582 / 7 / 0             2,755 / 9 / 0
Capacitance pins at ss              16                        11
Clock-pin slew at tt                passes                    151.7 ps on one pin
Antenna nets                        251                       235
Skew at ss / ff                     0.565 / 0.236 ns          0.617 / 0.219 ns
Insertion at ss, largest / mean     3.718 / 3.420 ns          3.606 / 3.291 ns
Offsets within 0.15 ns of plan      16 of 18                  15 of 18
Routed wire                         4.44 m                    4.43 m
Static drop, VDD                    0.53%                     0.60%
==================================  ========================  ========================

Keeping the four enable trees did not help the accumulator enables. The
worst path (``g_chan[0].u_channel/sample_strobe`` to
``u_loop/loop_acc[183]/DE``) now runs through a chain of eight ``buf_12``
and ``buf_16`` stages of the channel's strobe tree (7.0 to 9.6 ns), an
``inv_16`` that drives 470 fF, and a 1.05 ns wire into ``u_loop``. In both
runs about 5 ns of the path lies in the channel, between the strobe
register and the channel's ``restart`` output, which synthesis takes from
the end of the strobe's fanout tree (``start`` loads the channel's words,
phases and code generator). ``GAIN_TREE_MIN_LEAVES`` stays at 1,000.

9. Setup margin on the repair pass (runs ``u4``, ``u5``)
--------------------------------------------------------

``u4`` and ``u5`` take ``u3``'s tree database (gain trees from 500 loads)
through the global route again with ``GRT_SETUP_MARGIN=0.5``; ``u5`` adds
a 10% slew and capacitance margin on the repair pass
(``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``). Both were routed at 4 threads.

==================================  ==============  ==============  ==============
Figure                              ``u3``          ``u4``          ``u5``
==================================  ==============  ==============  ==============
Repair pass, setup after (est.)     +0.001          +0.323          +0.495
Repair pass, cells edited           462             682             1,343
Overflow: repair, diode, last pass  441, 288, 359   441, 316, 373   441, 384, 328
Wire of the last pass               6.001 m         6.013 m         6.023 m
Detailed route, iterations          22 (7 thr.)     17 (4 thr.)     15 (4 thr.)
Routed wire                         4.43 m          4.45 m          4.48 m
==================================  ==============  ==============  ==============

Neither repair reached its margin in full (``repair_timing`` stopped at
+0.323 and +0.495 ns); ``u5``'s slew margin left fewer paths for the
timing repair. ``u4`` was judged by ``signoff run --only timing,antenna``
alone (no ``make signoff``): setup -0.918 ns at ss on 124 endpoints
(-30.6 ns in all), with the accumulator enables now at -0.324 ns (97
endpoints; ``u3`` -1.232 ns on 309, same placement). The worst path moved to
the settings registers' read multiplexer
(``u_cfg_regs/access_addr[2]`` to ``u_cfg_regs/hs_rdata[23]``, 15
endpoints; ``u3`` -1.004 ns, ``u1`` not failing). Slew pins at ss 2,788,
capacitance 12, antenna nets 240, clock-pin slew at tt 153.1 ps on 4 pins,
hold +0.047 ns at ff.

10. A restart register of its own (RTL, run ``w1``)
---------------------------------------------------

In ``u1`` and ``u3`` about 5 ns of every failing accumulator-enable path
lay in the channel, because synthesis took the channel's ``restart``
output from the end of the strobe's fanout tree. The RTL now forms
``restart`` from a second copy of the strobe register, stored inverted so
that synthesis keeps it (``doc/design_review.rst`` section 7). The
synthesized netlist has the copy in each channel (``dfstp_1``), and 86,871
cells against 86,903.

``w1`` runs that RTL from synthesis with the flow's defaults of commit
7a63273 (no setup, slew or capacitance margin on the repair pass) to its
last global-route pass, at 2 threads. Its placement is its own, not
``s66``'s.

==================================  ==============  ==============
Figure                              ``u1``          ``w1``
==================================  ==============  ==============
Repair pass, setup before (TNS)     -0.837 (-69.1)  -1.324 (-32.0)
Repair pass, setup / hold ff after  +0.006/+0.022   -0.005/+0.020
Repair pass, cells edited           482             626
Overflow: repair, diode, last pass  425, 435, 424   983, 528, 737
Wire of the last pass               6.007 m         6.382 m
Diodes of the diode pass            1,798           1,822
==================================  ==============  ==============

A probe on ``w1``'s tree database (ss liberty, fitted placement estimate,
one thread, probe script not kept) found no accumulator-enable path from a
channel any more. The worst of them now starts at the time base's slot
counter (``u_time_base.cur_slot[0]`` to ``u_loop/loop_acc[397]/DE``,
-0.467 ns on that estimate): six buffers of the counter's fanout tree
in ``u_loop`` (2.2 ns), the decode of the serviced slot (5.5 ns)
and a chain of eight buffers to the enables (2.6 ns). The repair pass met
it on its own estimate. The repair pass's overflow is more than twice
``u1``'s with the same flow settings; the cause was not read. ``w1`` was
not routed.

``u5`` was signed off in full (``make signoff`` with ``SIGNOFF_BUILD=0``,
``runs/signoff.csv``): SIGNOFF FAIL with 26 checks passed; antenna, slack
and electrical fail, the sign-off's clock checks pass.

==================================  ========================  ========================
Figure                              ``u1``                    ``u5``
==================================  ========================  ========================
Setup at ss (endpoints, total)      -0.790 ns (316, -119.4)   -0.594 ns (128, -27.9)
Hold at ss / tt / ff                +0.238/+0.045/+0.010      +0.172/+0.022/-0.025
Slew pins at ss / tt / ff           2,582 / 7 / 0             1,131 / 24 / 0
Capacitance pins at ss / tt / ff    16 / 11 / 5               7 / 2 / 1
Antenna nets                        251                       257
Skew at ss / ff (own check)         0.565 / 0.236 ns          0.730 / 0.260 ns
Insertion at ss, largest / mean     3.718 / 3.420 ns          3.691 / 3.280 ns
Offsets within 0.15 ns of plan      16 of 18                  16 of 18
Routed wire                         4.44 m                    4.44 m
Static drop, VDD                    0.53%                     0.62%
==================================  ========================  ========================

The accumulator enables are at -0.339 ns (104 endpoints); the worst path
is the settings registers' read multiplexer (-0.594 ns, 14 endpoints).
The hold miss at ff is 8 scan-shift endpoints between channels
(``g_chan[5]`` ``dump_sums[105]`` to ``g_chan[7]`` ``dump_sums[17]/SCD``),
which the repair pass had at +0.047 ns on its estimate. The skew at ss
rose with ``u3``'s tree database (``u3`` 0.617 ns); its registers were
not read. The margins are now the flow's defaults (``GRT_SETUP_MARGIN``
0.5, ``GRT_SLEW_MARGIN`` and ``GRT_CAP_MARGIN`` 10).
Layout picture of ``u5``: ``runs/u5_route.png``.
