Trial placement of the full design
==================================

1. Run
------

The full RTL (commit c0e73f0) was taken through synthesis, floorplan and
placement with ``make place`` (``FLOW_VARIANT=base``, four threads). Timing
below comes from ``make report-placed``: one corner loaded at a time, ideal
clocks, wires estimated from placement and the committed SDC in mode
``func``. The SRAM macros have typical views only, derated 2.11 late and 0.64
early, so every figure that passes through a macro is an estimate.

Synthesis gave 92,584 cells, of which 15,423 are flops. Each unit's count is
given below, with the plan's estimate beside it. The configuration estimate
covers ``cfg_ring`` too, which is flattened into the top row with the front
end, time base, segment writer, drain and FIFO.

======================  ======  ========  =======  ========
Unit                    Copies  Cells     Flops    Plan
======================  ======  ========  =======  ========
``track_channel``       8       30,126    3,704    9,600
``corr_row``            4       16,744    6,212    14,000
``loop_unit``           1       9,565     1,382    3,000
``replica_gen``         4       9,459     760      2,400
``doppler_engine``      1       9,189     518      3,000
``cfg_regs``            1       8,011     1,463    2,200
``power_stage``         1       5,310     325      2,500
Top and small modules   1       4,140     1,059    2,100
======================  ======  ========  =======  ========

Scan replacement added 96,568 um2, and the outline came to a 2,509.3 x
1,672.8 um die with channels of 190.7 um and a west zone of 1,032.5 um. The
floorplan check gave 46.2% utilization at the floorplan and 52.6% after taps
and repair.

2. Cause
--------

The first placement, on the RTL of the first full landing, missed setup at
ss by 5.72 ns (run 1 below), and the first placement of the current RTL by
4.84 ns under the SDC of that time (10% SRAM derate). Every failing path
started at an SRAM read, which leaves the macro after the falling edge and
has half a period. The worst path of the current RTL::

    0.479    6.588 v u_coh0/u_macro/dout0[17] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.302    6.890 v u_doppler/wire7320/X (sky130_fd_sc_hd__buf_2)
    0.243    8.224 v u_doppler/wire7315/X (sky130_fd_sc_hd__buf_6)
    0.538   16.008 ^ u_doppler/_14662_/X (sky130_fd_sc_hd__xor2_4)
            16.392   data arrival time
            -4.843   slack (VIOLATED)

Six wire buffers (1.64 ns) carried the data from ``u_coh0`` to the Doppler
engine's cells near ``u_coh1``, and the 16-bit add behind them took 19 gate
levels of minimum-size cells (7.78 ns). The same path had 0.55 ns of slack on
the synthesized netlist under the same SDC, so the loss came from placement
and from gates left unsized. ORFS repairs setup only before placement and
after the clock tree.

3. Fix
------

Setup is now repaired after detailed placement at both corners
(``flow/post_detail_place.tcl``), and the placement density is 0.62, which
shortens the reads from the macro faces into the channels. The table below
gives each run's figures, all timed with the committed SDC.

===  ==================================================  ========  =========  ========  ===========
Run  Flow                                                WNS ss    TNS ss     WNS ff    Hold ss/ff
===  ==================================================  ========  =========  ========  ===========
1    First RTL, density 0.55, no setup repair            -5.72 ns  -1,755 ns  +1.21 ns  +0.36/+0.08
2    Current RTL, density 0.62, no setup repair          -4.12 ns  -140.0 ns  +1.91 ns  +0.36/+0.08
3    Current RTL, density 0.55, setup repair             -1.11 ns  -28.8 ns   +2.59 ns  +0.35/+0.07
4    Current RTL, density 0.62, setup repair             -0.77 ns  -26.3 ns   +2.72 ns  +0.36/+0.08
5    Committed flow (run 4, repaired with this SDC)      -0.81 ns  -12.4 ns   +2.72 ns  +0.36/+0.08
===  ==================================================  ========  =========  ========  ===========

Runs 3 and 4 were repaired against a 10% SRAM derate, before the SDC took the
specification's ratios. Run 5's report at ss::

    worst slack max -0.808
    tns max -12.361
    worst slack min 0.360
    sram read  u_bitbuf/u_macro     slack   0.732 ns  to g_rep[2].u_replica/value$_DFFE_PN0P_/D
    sram read  u_coh0/u_macro       slack  -0.808 ns  to u_doppler/coh_wdata[14]$_DFF_P_/D
    sram read  u_coh1/u_macro       slack  -0.045 ns  to u_doppler/coh_wdata[47]$_DFF_P_/D
    sram read  u_ddm0/u_macro       slack  -0.724 ns  to u_power/ddm_wdata[20]$_DFF_P_/D
    sram read  u_ddm2/u_macro       slack  -0.197 ns  to u_power/ddm_wdata[82]$_DFF_P_/D
    sram read  u_segbuf/u_macro     slack   2.583 ns  to u_doppler/held[72]$_DFFE_PP_/D
    sram write u_coh0/u_macro       slack  10.040 ns

The west ports keep their margin at ss: 2.73 ns on the inputs, 2.53 ns on the
outputs and 0.52 ns of hold. The write and address paths into every macro
have 5.5 ns or more, so the planned early SRAM clock (0.5 ns at ss) can be
taken from them. It leaves ``u_coh0`` 0.31 ns short and ``u_ddm0`` 0.22 ns
short, and those are the paths for the clock tree step.

The picture (``trial_place.png``) shows run 5. Tracking channels (dark blue)
and the loop unit (light blue) spread into channel N, the power stage (red)
sits partly at the east end of channel S, and the Doppler engine (orange)
leaves the west half of ``u_coh0`` to the correlator rows (pink).

4. What failed or went unchecked
--------------------------------

* A lower ABC delay target (6.0 and 3.0 ns in place of 12.219 ns) gave the
  same netlist, because the ORFS ABC script used here takes no delay target.
* Inclusive regions over channels S and N were not held by the placers, and
  exclusive regions with groups made global placement diverge (overflow of
  channel S stayed at 1.15 while wire length grew fourfold), so that run was
  stopped. Run 2 set its regions without groups, so it shows density alone.
* Timing-driven global placement spent most of its time on the nets of
  ``scan_en`` and the resets. These are now buffered before placement, and
  global placement runs without timing.
* No clock tree, global route or parasitic extraction was run, so hold is
  judged on ideal clocks only and congestion is unknown. The scan chains are
  not stitched.
