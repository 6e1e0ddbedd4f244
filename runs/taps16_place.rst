Placement at 16 taps with the captured SRAM reads
=================================================

1. Run
------

Run ``t16`` took the RTL of commit a3a39a3 (``NUM_TAPS`` = 16, SRAM read
words captured before the ring adders) through synthesis, floorplan and
placement with ``make place FLOW_VARIANT=t16`` (four threads) and the flow of
run 5 in ``trial_place.rst``. Timing comes from ``make report-placed``: one
corner at a time, ideal clocks, wires estimated from placement. Figures that
pass through an SRAM rest on its typical view, derated 2.11 late and 0.64
early, and are estimates.

2. Cause
--------

Run 5 missed setup at ss by 0.81 ns, and every failing path started at an
SRAM read with a 16-bit add between the macro's read data (after the falling
edge) and its register. The rings now capture the read word at the next edge
with no logic in front of it and form the sum in the following cycle,
straight to the macro's write-data pins (spec 6.3), so the add moved to a
full-period path. The cell count at 24 taps (92,584) was 2.4 times the plan,
so ``NUM_TAPS`` was set to 16, the value of the accepted range nearest the
planned 38,000 cells.

3. Figures
----------

The cells by unit at 16 taps are given below (synthesis of run ``t16``).
The flop count is on plan; the combinational cells are about three times
the plan's share, because the flow maps for adder speed into small gates
(``ABC_AREA`` = 1 with ``-noabc``).

======================  ======  ========  =======
Unit                    Copies  Cells     Flops
======================  ======  ========  =======
``track_channel``       8       30,050    3,704
``corr_row``            4       11,381    4,164
``replica_gen``         4       9,567     760
``loop_unit``           1       9,514     1,382
``doppler_engine``      1       9,001     516
``cfg_regs``            1       8,029     1,463
``power_stage``         1       4,719     351
Top and small modules   1       4,181     1,059
Total                           86,442    13,399
======================  ======  ========  =======

The table compares run 5 (24 taps, ring adders on the read paths) with run
``t16``.

=====================================  ===========  ===========
Figure                                 Run 5        Run t16
=====================================  ===========  ===========
Cells after synthesis                  92,584       86,442
Die                                    2,509.3 x    2,455.9 x
                                       1,672.8 um   1,637.4 um
Utilization at floorplan / placed      46.2 / 52.6  46.3 / 53.0%
WNS / TNS at ss, ``func``              -0.81 /      +0.018 /
                                       -12.4 ns     0 ns
Worst setup at ff, ``func``            +2.72 ns     +3.46 ns
Hold at ss / ff, ``func``              +0.36 /      +0.37 /
                                       +0.08 ns     +0.08 ns
Worst setup / hold, ``shift``          +7.26 /      +7.10 /
                                       +0.08 ns     +0.08 ns
=====================================  ===========  ===========

The report at ss, ``func``, from ``placed_func_ss.txt``::

    worst slack max 0.018
    sram read  u_bitbuf/u_macro     slack   1.008 ns
    sram read  u_coh0/u_macro       slack   3.381 ns
    sram write u_coh0/u_macro       slack   0.018 ns
    sram read  u_ddm0/u_macro       slack   1.643 ns
    sram write u_ddm0/u_macro       slack   2.561 ns
    sram read  u_segbuf/u_macro     slack   2.810 ns

The west ports keep their margin at ss: 2.65 ns on the worst input
(``fe_zen_i[1]`` to its pin register) and 2.61 ns on the worst output
(``fe_nad_gain[2]``).

The worst path now ends at the write-data pins of ``u_coh0``
(``u_coh0/u_macro/din0[14]``, 0.018 ns), and the read paths have 1.0 ns or
more. This reverses the premise of the planned skew schedule, which gives
every SRAM clock 0.5 ns early at the expense of its write paths: with the
reads captured, an early macro clock would break the coherent write paths.
The schedule is therefore to be replanned from these paths with the clock
tree (spec 14).

4. What failed or went unchecked
--------------------------------

* No clock tree, global route or extraction was judged in this record; the
  global route trial of run 5 (stock clock tree, layer adjustment 0.2) was
  stopped in its second round of overflow iterations, without converging.
* The scan chains are not stitched, so the shift-mode figures cover only
  the scan-enable and data paths that exist before stitching.
* The cell count stays 2.3 times the plan and above the 76,000 of the
  limits file's comment; signoff's size bar (1.5 times 76,000) passes.
