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
