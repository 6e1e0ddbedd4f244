Runs
====

Each row is one run of the flow that decided something. The record named in
the last column gives the cause, the fix and the report lines. Figures
through an SRAM are estimates (typical-only views).

=========  ========  ==========  =========  ========  ===========  ========  ======  ==========  ==================
Run        RTL       Stage       WNS ss     TNS ss    Hold ss/ff   Overflow  DRC     Cell area   Record
=========  ========  ==========  =========  ========  ===========  ========  ======  ==========  ==================
1          first     placed      -5.72 ns   -1,755    +0.36/+0.08  not run   --      --          trial_place.rst
2          c0e73f0   placed      -4.12 ns   -140.0    +0.36/+0.08  not run   --      --          trial_place.rst
3          c0e73f0   placed      -1.11 ns   -28.8     +0.35/+0.07  not run   --      --          trial_place.rst
4          c0e73f0   placed      -0.77 ns   -26.3     +0.36/+0.08  not run   --      --          trial_place.rst
5 (base)   c0e73f0   placed      -0.81 ns   -12.4     +0.36/+0.08  not run   --      0.955 mm2   trial_place.rst
5 (base)   c0e73f0   global rt.  --         --        --           stopped   --      --          taps16_place.rst
t16        a3a39a3   placed      +0.018 ns  0         +0.37/+0.08  not run   --      0.870 mm2   taps16_place.rst
t16        a3a39a3   global rt.  --         --        --           2,400     --      --          trial_route.rst
c45        a3a39a3   global rt.  +0.143 ns  0         --           2,168     --      --          trial_route.rst
c35        a3a39a3   global rt.  +0.037 ns  0         --           2,385     --      --          trial_route.rst
m1         a3a39a3   global rt.  -2.34 ns   -18.5     +0.36/+0.08  11,896    --      --          trial_route.rst
p1         8267f7e   global rt.  +0.014 ns  0         +0.019       7,127     --      --          first_pass.rst
base       frozen    routed      -3.10 ns   -596.8    -0.49/-0.31  1,500     108k    --          first_pass.rst
fa         frozen    global rt.  +0.162 ns  0         +0.020       8,477     --      --          floorplan_trials.rst
fb         frozen    global rt.  +0.024 ns  0         +0.021       7,850     --      --          floorplan_trials.rst
fc         frozen    global rt.  +0.007 ns  0         +0.019       5,194     --      --          floorplan_trials.rst
fd         frozen    global rt.  +0.496 ns  0         +0.020       1,588     --      --          floorplan_trials.rst
fe         frozen    placed      --         --        --           4,959     --      --          floorplan_trials.rst
ff         frozen    placed      --         --        --           692       --      --          floorplan_trials.rst
fg         frozen    global rt.  +0.005 ns  0         +0.020       2,018     --      --          floorplan_trials.rst
fh         frozen    placed      --         --        --           1,534     --      --          floorplan_trials.rst
fi         frozen    placed      --         --        --           649       --      --          floorplan_trials.rst
fdt        frozen    global rt.  +0.443 ns  0         +0.021       1,556     --      --          clock_trunk.rst
c1         frozen    global rt.  -0.025 ns  --        +0.011       1,636     --      --          floorplan_trials.rst
g1         frozen    global rt.  --         --        --           1,523     --      --          floorplan_trials.rst
g2         frozen    global rt.  --         --        --           770       --      --          floorplan_trials.rst
r1         frozen    global rt.  -0.018 ns  --        +0.016       256       --      --          floorplan_trials.rst
r1i        frozen    global rt.  --         --        --           275       --      --          floorplan_trials.rst
r1m        frozen    global rt.  --         --        --           329       --      --          floorplan_trials.rst
n1         frozen    placed      --         --        --           71        --      --          design_review.rst
r2         frozen    global rt.  -0.004 ns  -0.005    +0.020       307       --      --          clock_trunk.rst
r3         frozen    global rt.  -0.018 ns  -0.036    +0.021       515       --      --          clock_trunk.rst
r3a        frozen    global rt.  --         --        --           54,486    --      --          route_r2s.rst
r2s        frozen    routed      -0.004 ns  -0.005    +0.020       349       0       --          route_r2s.rst
r2a        frozen    global rt.  --         --        --           349       --      --          route_r2s.rst
r3         frozen    routed      -4.376 ns  -206.2    -1.14/-0.46  515       0       0.927 mm2   route_r3.rst
tb6        frozen    tree        +0.010 ns  --        +0.022       --        --      --          clock_trunk.rst
tb7        frozen    tree        -0.018 ns  --        +0.021       --        --      --          clock_trunk.rst
tb8        frozen    tree        +0.003 ns  --        +0.022       --        --      --          clock_trunk.rst
tb9        frozen    tree        +0.088 ns  --        +0.020       --        --      --          clock_trunk.rst
tb10       frozen    tree        -0.027 ns  --        +0.021       --        --      --          clock_trunk.rst
tb11       frozen    tree        +0.004 ns  --        +0.031       --        --      --          clock_trunk.rst
tb7'       frozen    tree        +0.036 ns  --        +0.021       --        --      --          clock_trunk.rst
r4         frozen    global rt.  -4.245 ns  -158.1    -0.64/-0.58  953       --      --          route_r3.rst
r4         frozen    global rt.  -1.079 ns  -9.4      +0.26/-0.06  1,197     --      --          route_r3.rst
r4d        frozen    global rt.  --         --        --           1,572     --      --          grt_antenna.rst
r5         62ac509   global rt.  -0.535 ns  -2.8      +0.24/+0.02  2,063     --      --          grt_antenna.rst
rel        frozen    routed      -4.279 ns  -480.9    -0.24/-0.20  1,197     0       0.946 mm2   release_1_0.rst
r6         a9b9fc3   global rt.  -0.899 ns  -3.1      +0.20/+0.02  2,266     --      --          grt_antenna.rst
releco     frozen    routed      -3.061 ns  -75.8     +0.14/+0.02  1,197     --      --          route_detours.rst
r6 A       a9b9fc3   global rt.  -1.192 ns  -13.5     -0.62/-0.51  2,266     --      --          route_detours.rst
r6 B2      a9b9fc3   global rt.  -0.123 ns  -0.2      +0.17/-0.01  2,287     --      --          route_detours.rst
r7         a9b9fc3   global rt.  +0.011 ns  0         +0.19/+0.02  3,141     --      --          route_detours.rst
r6 place   a9b9fc3   placed      --         --        --           822       --      --          floorplan_trials.rst
n2         a9b9fc3   placed      --         --        --           stopped   --      --          floorplan_trials.rst
n3         a9b9fc3   placed      --         --        --           408       --      --          floorplan_trials.rst
n3         a9b9fc3   tree        --         --        --           stopped   --      --          floorplan_trials.rst
r7         a9b9fc3   det. route  --         --        --           3,141     2,886   --          route_detours.rst
r8         a9b9fc3   global rt.  +0.004 ns  0         +0.24/+0.02  2,710     --      --          clock_trunk.rst
n4         a9b9fc3   placed      --         --        --           348       --      --          floorplan_trials.rst
n4         a9b9fc3   global rt.  +0.001 ns  0         +0.27/+0.02  2,110     --      --          floorplan_trials.rst
n5         a9b9fc3   global rt.  -0.104 ns  -0.2      +0.24/+0.02  86,542    --      --          floorplan_trials.rst
q54        a9b9fc3   global rt.  -0.133 ns  -0.1      +0.21/+0.02  stopped   --      --          power_grid_tracks.rst
q108       a9b9fc3   global rt.  +0.019 ns  0         +0.21/+0.02  616       --      --          power_grid_tracks.rst
q217       a9b9fc3   global rt.  +0.057 ns  0         +0.22/+0.02  406       --      --          power_grid_tracks.rst
q108       a9b9fc3   det. route  --         --        --           616       265     --          power_grid_tracks.rst
q108c      a9b9fc3   global rt.  +0.007 ns  0         +0.23/+0.02  496       --      --          power_grid_tracks.rst
q108c      a9b9fc3   det. route  --         --        --           496       0       --          power_grid_tracks.rst
fz         a9b9fc3   global rt.  -0.068 ns  -0.1      +0.25/+0.02  10,598    --      --          layer_rc.rst
h2         a9b9fc3   tree        --         --        --           stopped   --      --          layer_rc.rst
h1         a9b9fc3   global rt.  -0.292 ns  -0.4      +0.23/+0.02  16,747    --      --          layer_rc.rst
h1         a9b9fc3   global rt.  -0.316 ns  -0.4      +0.23/+0.02  3,617     --      --          layer_rc.rst
h3         a9b9fc3   global rt.  -0.149 ns  -0.1      +0.25/+0.02  533       --      --          layer_rc.rst
h3         a9b9fc3   routed      -6.176 ns  -176.2    +0.04/-0.06  533       0       0.946 mm2   layer_rc.rst
s80        a9b9fc3   global rt.  +0.014 ns  0         +0.24/+0.02  613       --      --          segbuf_pocket.rst
s65        a9b9fc3   global rt.  +0.048 ns  0         +0.17/+0.02  537       --      --          segbuf_pocket.rst
s65        a9b9fc3   routed      -1.060 ns  -18.3     -0.09/-0.04  537       0       0.937 mm2   segbuf_pocket.rst
s65eco     a9b9fc3   det. route  --         --        --           537       13,927  --          segbuf_pocket.rst
s65e       a9b9fc3   routed      -1.327 ns  -37.6     +0.23/+0.01  633       0       0.944 mm2   segbuf_pocket.rst
s66        1f721b0   global rt.  +0.007 ns  0         +0.22/+0.02  511       --      --          clock_trunk.rst
s66        1f721b0   routed      -0.781 ns  -4.0      +0.23/+0.01  511       0       0.937 mm2   clock_trunk.rst
s67        1f721b0   global rt.  +0.003 ns  0         +0.22/+0.03  612       --      --          clock_trunk.rst
s66i       4a6d96e   det. route  --         --        --           --        215k    --          segbuf_pocket.rst
s66j       4a6d96e   det. route  --         --        --           --        978     --          segbuf_pocket.rst
s66k       fb1360c   det. route  --         --        --           --        18,728  --          segbuf_pocket.rst
u2         250eb8b   global rt.  +0.032 ns  0         +0.22/+0.02  578       --      --          gain_trees.rst
u1         250eb8b   global rt.  +0.006 ns  0         +0.28/+0.02  424       --      --          gain_trees.rst
u1         250eb8b   routed      -0.790 ns  -119.4    +0.24/+0.01  424       0       0.948 mm2   gain_trees.rst
u1e        367223c   det. route  --         --        --           --        62      --          segbuf_pocket.rst
u3         367223c   global rt.  +0.001 ns  0         +0.32/+0.05  359       --      --          gain_trees.rst
u3         367223c   routed      -1.232 ns  -220.9    +0.33/+0.04  359       0       0.942 mm2   gain_trees.rst
u4         367223c   global rt.  +0.323 ns  0         +0.32/+0.05  373       --      --          gain_trees.rst
u4         367223c   routed      -0.918 ns  -30.6     +0.35/+0.05  373       0       --          gain_trees.rst
u5         367223c   global rt.  +0.495 ns  0         +0.32/+0.05  328       --      --          gain_trees.rst
u5         367223c   routed      -0.594 ns  -27.9     +0.17/-0.03  328       0       0.947 mm2   gain_trees.rst
w1         7a63273   global rt.  -0.005 ns  -0.005    +0.28/+0.02  737       --      --          gain_trees.rst
v1         d8ac87d   global rt.  +0.382 ns  0         +0.28/+0.02  310       --      --          page_end_relayout.rst
v1         d8ac87d   routed      -0.120 ns  -2.6      +0.32/+0.03  310       0       0.946 mm2   page_end_relayout.rst
b1         d8ac87d   routed      -0.120 ns  -2.6      +0.32/+0.03  310       0       0.946 mm2   page_end_relayout.rst
=========  ========  ==========  =========  ========  ===========  ========  ======  ==========  ==================

Runs ``fz``, ``h1``, ``h3``, ``s80``, ``s65`` and ``s66`` are on the frozen outline; their global-route
rows give the repair pass's own estimate after repair, and the overflow of
the last pass (``h3``, ``s80``, ``s65``) or of the diode pass where the run was stopped
before its last pass (``fz``, ``h1``; the second ``h1`` row with the
edited-cells legalization). The routed ``h3``, ``s65``, ``s65e``, ``s66`` and ``u1`` rows give their sign-off figures (hold at
ss and ff); the ``s65eco`` row is the post-route ECO's detailed route,
stopped after eight iterations, and ``s65e`` the ECO with a full global
route (its overflow), routed to the end and signed off. ``s66`` takes
``s65``'s placement through the changed trunk. ``s67`` is ``s66``'s tree
routed globally with the trunk nets on met3 and met4 (not routed further).
``s66i`` is the post-route ECO on ``s66`` with the unchanged wires kept
(fixed), stopped after its first detailed-route iteration, and ``s66j``
the full form with only the repair's cells moving, stopped in its
fourteenth iteration (its DRC column: violations after the thirteenth);
``s66k`` repeats it to five iterations for the router's report.
``u1`` and ``u2`` start from ``s66``'s floorplan: ``u1`` keeps gain
trees only for nets of 1,000 loads or more and estimates the resize
step's wires with the fitted values, ``u2`` (from ``s66``'s global
placement) takes the fitted values alone; both place diodes at 0.6 of an
antenna limit on the diode pass.
``u3`` is ``u1``'s flow with gain trees kept from 500 loads, routed and
signed off. ``u4`` and ``u5`` route ``u3``'s tree database again with a
0.5 ns setup margin on the repair pass, ``u5`` also with 10% slew and
capacitance margins; ``u4``'s routed row is from ``signoff run --only
timing,antenna`` alone. ``w1`` is the RTL with the restart register from
synthesis with the flow of commit 7a63273 (no repair-pass margins), run to
its last global-route pass. ``v1`` is the RTL with the page-end toggle from
synthesis with the flow's defaults, routed and signed off. ``b1`` is ``v1`` built again from an empty build folder with the flow of commit cf2e1b5, and repeats every figure (its record's section 7). ``u1e`` is the full-form post-route ECO on ``u1`` with only the repair's
cells moving, stopped in its eighteenth detailed-route iteration (its DRC
column: violations after the sixteenth).
``h2`` stopped in the tree stage's
legalization (``DPL-0036``).

WNS of the global-route rows is the placed figure of the same run; for p1
and base it is the figure after the tree, and base's DRC count is the
router's 107,646 violations after two iterations. Cell
area is standard-cell area with taps and repair buffers, from the
floorplan check's utilization of the free core area.

Runs ``fa`` to ``fi`` are judged by the trial global route at the stock
adjustment of 0.2 on every layer, on the placement or, where the stage is
global route, after the tree; their WNS and hold are the figures of the
post-tree repair at ss with estimated wires. The DRC figure of ``r2s`` is
the detailed router's count at the end of its route (22 iterations). The
rows of the routed ``r3`` and ``rel`` give the figures of their sign-off runs, where hold
is at ss and ff and the TNS is the sum over the failing endpoints. The
``tree`` rows give the post-tree repair at ss with wires estimated from
placement, and the first ``r4`` row the figures before repair on its first
global route. The second ``r4`` row and the ``r5``, ``r7``, ``r8``, second ``n4``, ``n5`` and ``q`` rows give the figures
after the repair pass at global route and the overflow of the last pass.
Runs ``q54``, ``q108`` and ``q217`` set the met4 strap pitch of the
power grid (54.28, 108.56 and 217.12 um); ``q54`` was stopped after its
diode pass (1,990). The ``n3`` tree row stopped in legalization after the tree builder
(``DPL-0036``). The ``det. route`` row of ``r7`` gives the detailed
router's count when it was stopped after 12 iterations. The
``releco`` row gives the post-route repair's own estimate on the
release's routed database before its detailed route, which was stopped.
``r6 A`` and ``r6 B2`` are probes of ``r6``'s last global-route pass with
50 and 10 congestion rounds, on the router's wires without repair. The
``placed`` rows ``r6 place``, ``n2``, ``n3`` and ``n4`` give the overflow of a
global route of the placement with 10 rounds (``make grt-probe``); ``n2``'s
stopped on ``GRT-0228``.
