The page-end RTL laid out again: run ``v1``
============================================

1. What the run holds
---------------------

Run ``v1`` takes the RTL of commit d8ac87d from synthesis to GDS with the
flow's defaults (6 threads to the last global-route pass, 12 for the
detailed route). It is the first routed run of the two RTL changes since
``u5``: the restart register of each channel (``doc/design_review.rst``
section 7) and the page-end toggle of the DDM FIFO (section 8), and of the
repair pass's setup, slew and capacitance margins from synthesis on
(``u5`` took them from ``u3``'s tree database). Its clock checks are the
first on the kit's corner extractions, and its SRAM address and mask pins
the first held to 0.25 ns by a check.

2. Global route
---------------

The repair pass, on the wires of its own first global route, closed setup
on its estimate and took the slew pins from 1,091 to 17:

======================================  ========  ========
Figure (repair pass, its estimate)      Before    After
======================================  ========  ========
Worst setup slack at ss                 -0.721    +0.382
Total negative setup slack at ss        -13.103   0.000
Worst hold slack at ss / ff             +0.176 /  +0.277 /
                                        -0.010    +0.022
Slew / capacitance violations           1,091 /   17 / 0
                                        20
Standard cells                          94,222    94,414
======================================  ========  ========

The overflow at the stock 0.2 adjustment stayed near 300 on all three
passes, against ``u5``'s 441, 384 and 328 and ``w1``'s 983, 528 and 737:

================  ========  ===========  ===========
Pass              Overflow  met3         Wire
================  ========  ===========  ===========
repair            271       250          5.852 m
diodes            307       283          5.868 m
route (last)      310       286          5.935 m
================  ========  ===========  ===========

The diode pass put 1,750 diodes at pins at 0.6 of an antenna limit or
more (763 of them over it), and the last pass's jumpers left 184 nets over
a rule on its wires.

3. Detailed route
-----------------

The detailed route (12 threads) converged to zero violations in 15
iterations and 1 h 44 min, on the course of ``u1`` (7 threads, 1 h 27):

=========  ==========================================================
Run        Violations after iterations 0, 1, 2, ...
=========  ==========================================================
``v1``     85,064  58,368  57,061  14,718  3,857  1,529  658  452
           337  272  135  41  28  28  0
``u1``     88,189  60,039  57,466  16,036  4,522  1,436  636  327
           207  146  71  28  10  10  0
=========  ==========================================================

It left 4.37 m of wire (met1 1.52 m, met2 1.48 m, met3 1.00 m, met4
0.36 m) and 256 nets breaking an antenna rule on its wires
(``ANT-0002``). Layout picture: ``runs/v1_route.png``.

4. Clock checks on the corner extractions
-----------------------------------------

``make check-clocks`` now times ss on the kit's maximum extraction and ff
on its minimum, each with the kit's ohms per cut, where it had timed both
corners on one extraction with the platform's nominal rules and no via
resistance. Both extractions of ``v1``'s routed database, read by the same
latency and report scripts:

=====================================  ===================  ==============
Figure (``clk_core``)                  Nominal, no vias     Corner decks
=====================================  ===================  ==============
Insertion at ss, min / mean / max      3.104 / 3.337 /      3.177 / 3.386
                                       3.611                / 3.661
Skew at ss / ff                        0.508 / 0.251        0.484 / 0.169
Insertion at ff, max                   1.456                1.349
Offsets off plan at ss                 2 (``u_coh1``,       3 (``u_coh1``,
                                       ``u_ddm2``)          ``u_ddm2``,
                                                            ``u_bitbuf``
                                                            clk1)
Offsets off plan at ff                 0                    0
=====================================  ===================  ==============

At ss the maximum deck delays the registers' clock pins by 0.05 to
0.07 ns, the earliest most, so the largest insertion rises by 0.050 ns
while the skew falls by 0.024 ns. At ff the minimum deck takes 0.107 ns off
the largest insertion and 0.082 ns off the skew, which the shared nominal
extraction had overstated. ``u_bitbuf`` clk1 moves from 0.136 to 0.179 ns
off plan at ss and now fails. The nominal figures were read on ``v1`` alone
(the script of commit 421394c, run by hand, not kept); no earlier run's
database was measured again. The new fault case ``spef_shared`` (one SPEF
for both corners) failed as expected in the sign-off run's
``check-clocks-fault``.

5. Sign-off
-----------

``make signoff`` with ``SIGNOFF_BUILD=0`` (8 cores, 8 jobs) gave SIGNOFF
FAIL with 26 checks passed, and antenna, slack and electrical failed. Of
the own checks, ``check-clocks`` (section 4) and ``check-macro-routes``
(overflow 310) failed, and the rest passed: floorplan and its faults,
clock faults, hold area (0.012%), scan shift (10 chains, 3,366 cycles),
four-state reset, views and their read-back and faults. Against ``u5``:

==================================  ========================  ========================
Figure                              ``u5``                    ``v1``
==================================  ========================  ========================
Setup at ss ``func``                -0.594 ns, 128 endpoints  -0.120 ns, 24 endpoints
Hold at ss / tt / ff                +0.172 / +0.022 / -0.025  +0.319 / +0.104 / +0.028
Slew pins at ss / tt / ff           1,131 / 24 / 0            1,013 / 13 / 2
Capacitance pins at ss / tt / ff    7 / 2 / 1                 3 / 2 / 2
Antenna nets                        257                       256
Clock-pin slew at tt                148.6 ps                  128.9 ps
Port-register skew at ss            0.237 ns                  0.120 ns
Static drop on ``VDD``              0.62%                     0.59%
Cells after synthesis               86,903 (older RTL)        86,736
==================================  ========================  ========================

``u5``'s SRAM address and mask pins were held to 0.75 ns and ``v1``'s to
0.25 ns; 16 of ``v1``'s slew pins at ss are such pins (worst
``u_bitbuf/u_macro/addr1[7]``, 1.407 ns). The setup endpoints:

.. code-block:: text

    21  g_chan[5].u_channel/sample_strobe -> g_chan[5].u_channel/carr_word[*]/DE   -0.120 ns
     3  u_time_base.cur_slot -> u_loop                                             

No accumulator enable of the loop unit reached from a channel's strobe
tree fails any more. Two ``u_coh0`` read-data outputs drive more than the
macro's 27.56 fF (90.3 and 69.3 fF at ss), a miss that ``u5`` had only on
one ``u_ddm3`` output at ff.

6. Not run
----------

No post-route ECO ran. The route-stage clock ECO, whose extraction changed
with this run's checks, was not run on ``v1``. The nominal clock figures of
section 4 were not measured on any earlier run's database.

7. Rebuilt from an empty build folder: run ``b1``
-------------------------------------------------

Run ``b1`` is ``make final`` of the default variant from an empty build
folder, with the sources and flow of commit cf2e1b5 (12 threads), judged by
``make signoff`` with ``SIGNOFF_BUILD=0`` (8 threads, 8 jobs) after the
pending list was keyed as the sign-off command reads it. It repeats ``v1``:
the overflow of the three global-route passes (271, 307, 310), the
detailed route's violations after each of its 15 iterations (85,064 down
to 0; 1 h 06 at 12 threads), and every figure of ``runs/signoff.csv``
(setup -0.119961 ns, hold +0.027744 ns, 4,366,490 um of wire, 164.59 mW),
as well as each failing item and the own clock figures of section 4.

.. code-block:: text

    SIGNOFF OPEN conga_ddm (not signed off): 27 passed; open: antenna,
        slack, electrical; not applicable: frozen, rebuilt, levels, faults
    OPEN macro_routes/overflow (row macro_routes/overflow)
    OPEN clocks/insertion_ss (row clocks/insertion_ss)
    OPEN clocks/offset_ss (row clocks/offset_ss)            three sinks
    OWN CHECKS OPEN (2 checks, each miss in signoff/pending)
    MAKE SIGNOFF OPEN (not signed off)

The electrical check fails on twelve items, slew and capacitance at each
of ss, tt and ff in both modes, each listed in ``signoff/pending`` with
its figure. The shift mode's figures equal those of ``func``.
