.. ============================================================================
.. clock_trunk.rst    Own clk_core trunk against the stock tree
.. ============================================================================

Own clock trunk
===============

1. Structure
------------

The stock tree puts each channel and row clock gate at the root of about
1,100 flops through three levels, and then delays the ungated registers to
match with chains of up to seven buffers. ``flow/clock_trunk.tcl`` (run by
``flow/pre_cts.tcl`` when ``CLOCK_TRUNK`` is 1) builds the upper part of
the ``clk_core`` tree itself:

* the flops of each clock gate are split into placement clusters of at most
  200 flops within 300 um, and each cluster gets a clone of its gate on the
  same enable and scan-enable nets;
* the ungated registers are clustered the same way, each cluster behind a
  ``clkbuf_4`` head whose delay matches a gate's;
* the heads hang on a two-level ``clkbuf_16`` trunk from the port buffer,
  each trunk buffer at the centre of its group and off the macros, and
  early heads are padded with ``clkbuf_2`` cells over three estimate rounds;
* the tree builder gets only the nets below the heads (``-clk_nets``).

On run ``fdt`` (the placement of ``fd``, section 2) it added::

    clock_trunk: 4952 ungated registers, 56 clock gates
    clock_trunk: 101 clock-gate clones
    clock_trunk: 234 heads on 28 trunk buffers
    clock_trunk: round 2, head arrival 2.668 to 2.851 ns
    clock_trunk: 27 pad buffers

2. Result
---------

Runs ``fd`` (stock tree) and ``fdt`` (own trunk) share one placement (bit
buffer in the corner, channels capped at 40%). Both went through
``flow/post_cts.tcl`` (SRAM clock pins on the tree by the skew schedule,
repair at both corners) and were measured by ``make check-clocks`` with
wires estimated from placement (``CLOCK_ESTIMATE=placement``), so the
figures are estimates and the check fails on that alone:

==========================================  ==============  ==============
Figure                                      ``fd`` stock    ``fdt`` trunk
==========================================  ==============  ==============
Insertion at ss, min / mean / max           3.31 / 4.14 /   3.35 / 3.74 /
                                            4.64 ns         4.00 ns
Skew among unscheduled registers, ss        1.330 ns        0.654 ns
Skew among unscheduled registers, ff        0.558 ns        0.280 ns
Scheduled offsets within 0.15 ns            17 of 18        16 of 18
WNS at ss after the post-tree repair        +0.496 ns       +0.443 ns
Hold after the post-tree repair             +0.020 ns       +0.021 ns
Overflow of the trial route at 0.2          1,588           1,556
==========================================  ==============  ==============

The trunk halves the skew, takes 0.64 ns off the largest insertion delay
and costs nothing in routing. Before the repair the clock-gate enables
missed setup by up to 0.66 ns at ss, because an enable now reaches clones
up to 1 mm apart; the post-tree repair closed that. The trunk is now the
flow's default. The two offsets missed on ``fdt`` are ``u_ddm1`` and
``u_ddm3`` at ff (-0.035 and -0.029 ns against a plan of 0.23 ns): their
taps on the trunk arrive with the registers at ff.

Still missed: 3.5 ns of insertion (by 0.50 ns) and 0.6 ns of skew at ss
(by 0.05 ns). On the base placement the trunk's heads arrived at 2.6 ns
at the earliest, of which the port buffer takes 0.66 ns and each of the
two trunk stages 0.7 to 1.0 ns over long met3 wires. Not yet tried:
smaller clusters, a buffer tree of its own for the clones' enables, and
``buf_16`` in the trunk. Nothing here is routed or extracted.
