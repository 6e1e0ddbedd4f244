Global route trial and the macro-pin check
==========================================

1. Run
------

The placed database of run ``t16`` was given the stock clock tree
(``make cts-trial``, without the post-tree repair) and routed globally with
``scripts/trial_global_route.tcl``, which allows the router to end with
overflow so that the congestion report shows where it lies. The check of
design-review case DR-7 (``make check-macro-routes``) then holds every
connected macro pin to a route guide of its net on a layer of the pin, and
the total overflow to zero. Its fault case (``make
check-macro-routes-fault``) drops the guides of the net on
``u_coh0/u_macro/addr0[0]`` and was seen to fail on that pin.

2. Cause
--------

The first trial, through the ORFS global-route step, spent its overflow
rounds relaxing the clock tree's non-default rules one net at a time
(``GRT-0273 Disabled NDR (to reduce congestion) for net ...``) and was stopped
unfinished, on run 5 and again on run ``t16``. The trial script removes the
tree's non-default rules before routing; the route then takes under a
minute after pin access.

With the stock layer adjustment of 0.2 the router ends with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            408127        210248           51.52%             4 /  1 / 541
    met2            396386        203847           51.43%             1 /  6 / 666
    met3            295611        141431           47.84%             3 /  1 / 779
    met4            182848         62640           34.26%             1 /  3 / 414
    Total          1282972        618166           48.18%             9 / 11 / 2400

The congestion report puts nearly all of it in channel N (y 1,000 to 1,250
um, x 1,000 to 1,750 um) and in the bins over and beside the west end of
the middle tier (``u_ddm2``). In channel N the tracking channels and the
loop unit spread into the channel at a placement density of 0.62 and meet
the traffic between the west zone and the power stage at the channel's east
end. The six dump sums of each tracking channel
(114 bits a channel) run to the loop unit there.

3. Figures
----------

The table gives each trial on the ``t16`` tree database.

==================  ==========  =============  =================================
Layer adjustment    Overflow    Macro pins     Note
==================  ==========  =============  =================================
0.2 on met1-met4    2,400       685 of 685     stock adjustment
0.1 on met1-met4    279         685 of 685     less room kept for detailed route
==================  ==========  =============  =================================

Capping the cell density of channels N and S by a partial blockage during
global placement (``CHANNEL_MAX_DENSITY``; the blockages are removed before
legalization, which otherwise stalled on them for over 15 minutes) moved the
overflow into the west zone instead of removing it. Runs ``c45`` and ``c35``
are the 16-tap design with the cap at 45% and 35%, routed at 0.2.

=====  ===================  ==========  ============  ====================================
Run    Channel cap          WNS ss      Overflow      Where (250 um bins, largest first)
=====  ===================  ==========  ============  ====================================
t16    none                 +0.018 ns   2,400         channel N, x 1,000 to 1,750 um
c45    45%                  +0.143 ns   2,168         west zone, x 0 to 750, y 750 to 1,250
c35    35%                  +0.037 ns   2,385         west zone, x 0 to 750, y 750 to 1,250
=====  ===================  ==========  ============  ====================================

The demand is thus spread over the whole north half of the logic, not held
in one channel. The netlist is mapped into small gates for adder speed
(86,442 cells for 13,399 flops, where the plan has about 38,000 cells for
13,000). Run ``m1`` tested whether fewer, larger cells route better: the same
RTL synthesized with ABC inside synthesis and the ORFS speed script
(``ABC_AREA`` = 0, no ``-noabc``) gave 62,017 cells, but 54.8% utilization
after repair, WNS -2.34 ns at ss on the ``u_coh0`` write-data path, and an
overflow of 11,896 at 0.2. Fewer cells did not mean fewer routing tracks, so
the cause is not the cell count alone; the demand per area of the north half
(tracking channels, loop unit and their buses) has to come down, by RTL area
or by spreading that logic, and this stays open.

=====  ===========================  =======  ==========  ========  ========
Run    Synthesis                    Cells    Placed      WNS ss    Overflow
                                             util.
=====  ===========================  =======  ==========  ========  ========
t16    ``ABC_AREA`` 1, ``-noabc``   86,442   53.0%       +0.018    2,400
m1     ``ABC_AREA`` 0, with ABC     62,017   54.8%       -2.34     11,896
=====  ===========================  =======  ==========  ========  ========

Every connected macro pin is reached by a guide in both; 224 unused port-1
read outputs are alone on their nets and need no route. The check fails on
the overflow, so DR-7 stays open in ``signoff/pending``.

4. What failed or went unchecked
--------------------------------

* The cap stays in the flow, off by default (100). A third run meant to add
  a placement density of 0.55 kept 0.62, because the setting given on the
  command line did not reach the flow, and gave run ``c45``'s figures again;
  it is not counted.
* No detailed route was run, and the clock tree is the stock one.
