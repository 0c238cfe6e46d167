.. ===========================================================================
.. r15_layer_swaps.rst  Layer swaps in detailed routing, extraction spread
.. ===========================================================================

R15 Layer swaps in detailed routing and the two extractions
###########################################################

.. sectnum::

Starting point
==============

Release 1.2 (layout run L29, run record R14) left two rows open, the
all-module mutant bar and the wire correlation target, and listed five
points that were not checked: the stage check's reference timer, the
flow's extraction against sign-off's over all nets, the rise of the clock
skew, the idle-power check's precision and the views checks outside the
release clone. This record covers a fifth attempt at the wire target and
the measurements of those points. The released layout L29 is unchanged.

Stage check reference
=====================

The stage check's reference (``scripts/endpoint_slacks.tcl``, stage
``signoff``) extracts the final DEF with the kit's max rules and times it in
the router. It now times each input of a gate on its own, as sign-off's
timer does, through the tool set-up's hook, and fails when the hook is
missing (seen once with the hook taken away: ``check_setup.tcl: gate inputs
cannot be timed one by one without the tool set-up``). On L29 5,411 of the
38,414 endpoint slacks moved, by at most +22 ps, and the check's figures
stayed as they were:

.. code-block:: text

   signoff        38414 endpoints, worst slack 0.298 ns
   global_route  200 worst: stage minus sign-off slack mean -0.002 ns, largest +0.214 at g_finger[2].u_finger.g_tap[2].g_antenna[1].carry_real[0]$_DFFE_PP_/D; 0 beyond 0.25  PASS
   stage_correlation: PASS

Wire correlation: layer swaps
=============================

Cause
-----

The wire check groups each net under the layer that carries at least half
of its detailed route and compares the router's estimate on the global
routes with the final extraction. Split by the main layer of both routes,
the L29 nets that keep their layer lie within 10% on met1, met2 and met4,
and the miss comes from nets that change layer between the two routes. The
following table gives the median ratio (estimated over extracted) and the
number of nets of each pair with at least 250 nets.

============  ============  ======  ============
Routed        Global        Nets    Median ratio
============  ============  ======  ============
met1          met1          1,056   0.940
met1          met2          254     0.966
met1          met3          812     0.404
met1          mixed         524     0.748
met2          met2          2,139   0.960
met2          met4          615     0.418
met2          mixed         525     0.710
met3          met1          514     1.803
met3          met3          2,837   0.884
met3          mixed         385     1.213
met4          met2          594     2.046
met4          met4          2,354   0.941
met4          mixed         260     1.229
============  ============  ======  ============

The swaps run between the two layers of one direction, met1 and met3
(horizontal) or met2 and met4 (vertical), whose resistance per um differs
by a factor of seven. Net ``net10193``, an inv_12 driving an inv_8, shows
the pattern. Its global route puts 459 um on met3 in three runs, such as
met3 from x = 1083.3 to 1228.2 um in the gcell row y = 959.1 to 966.0 um.
The detailed route keeps to the same gcell rows but puts 479 um on met1,
in pieces of 5 to 22 um joined by 62 vias to met2, and 22 um on met3. The
estimate reads 31.6 ps, the extraction 110.3 ps. The detailed router thus
takes a global route as a corridor of gcells and chooses the layer of each
run itself; the met3 and met4 guides do not hold it.

The swapped nets are mostly long. Among the nets routed mainly on met1 the
median ratio is 0.915 for pin spans under 100 um (642 nets), 0.761 from 100
to 150 um (567) and 0.649 above (1,428); met2 reads 0.923, 0.869 and 0.762
in the same bins.

Attempt (layout run L30)
------------------------

Since a net layer range holds in detailed routing as well (run records R08
and R14), layout run L30 kept every signal and clock net whose pins span
more than 100 um to met3 and met4, in place of the long nets with less than
1.0 ns of slack over 150 um and the clock nets over 150 um. L30 is L29's
commit with ``upper_min_length`` at 100 and no slack bound, rebuilt from
global route at 8 threads in a separate work tree:

.. code-block:: text

   upper layers: 13103 nets over 100 um with slack under 1e9 ns
   upper layers: 1154 clock nets over 100 um
   [INFO GRT-9038] Overflow of the first routes: 16010 tracks on 11916 gcell edges, 11916 edges short of tracks.
   scene func_slow    setup    0.027  hold    0.379      (global routes, before repair)
   scene func_slow    setup    0.138  hold    0.498      (after repair)
   [INFO DRT-0199]   Number of violations = 276666.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 75784.    (iteration 5)
   Short                0    295      0    382      0  28889      0  28341     (met3, met4)

Global routing closed with no overflow, with met3 at 44.5% and met4 at
38.7% of their tracks (L29 40.1% and 26.8%), but setup after repair on the
global routes fell from +0.388 to +0.138 ns, and detailed routing started
from 23 times L29's markers (12,148) and still had 75,784, mostly shorts on
met3 and met4, after its sixth iteration, where L29 had none. The run was
stopped there as not converging, and the setting was not kept. The via
stacks that bring 13,000 more nets from their pins up to met3 fill the
lower layers around the pins and the upper layers at the same places.

========================================  ==============  ==============
Figure                                    L29             L30
========================================  ==============  ==============
nets kept to met3 and met4 (signal)       1,259           13,103
clock nets kept to met3 and met4          789             1,154
global route overflow, first / final      10,244 / 0      16,010 / 0
setup after repair on global routes, ns   +0.388          +0.138
router markers, iteration 0 / 5           12,148 / 0      276,666 / 75,784
========================================  ==============  ==============

A smaller range, over 150 um with no slack bound (9,629 signal nets), would
leave the met1 and met2 nets from 100 to 150 um, which read 0.761 and 0.869
on L29, and was not run. The target needs either a detailed router that
keeps the global routes' layers or an estimate that foresees the router's
choice of layer; neither is available in the flow, and the row stays open
after five attempts.

Routers without timing (runs L30b to L30e)
------------------------------------------

The router's own help states that its detailed route picks each run's
layer by slack, and that nets it routes first without timing keep to their
guides' layers. Four runs in the same work tree, each from L29's commit,
tried this. L30b routes in detail without timing (``-no_timing``, a tool
option given through the tool set-up's hook), L30c adds every net whose
pins span more than 60 um (24,318 nets) as nets to route first, L30d also
routes globally without timing (``-critical_nets_percentage 0``), and L30e
is L30d with each net over 80 um of global route kept in detail to the
pair of layers (met1-met2 or met3-met4) that carries most of its global
route:

==========  ======  ======  ======  ======  ================  ==================
Run         met1    met2    met3    met4    Final setup (ns)  Markers, iter. 0
==========  ======  ======  ======  ======  ================  ==================
L29         0.758   0.859   0.959   1.009   +0.298            12,148
L30b        0.840   0.875   0.956   0.999   +0.214            16,321
L30c        0.800   0.906   1.005   1.040   -0.004            21,744
L30d        0.855   0.895   0.962   1.013   +0.322            16,095
L30e        0.704   0.829   1.100   1.105   +0.107            42,434
==========  ======  ======  ======  ======  ================  ==================

L30b, L30c and L30e closed detailed routing with no marker; the final
count of L30d was not kept, as its work tree was reused. The swaps remain without
timing: on L30d 515 nets routed mainly on met1 were globally routed on met3
(0.441), and 614 on met2 on met4 (0.431), against 812 and 615 on L29. L30c
left 53 slew violations after the ECO stage. L30e keeps the minority runs
of each net on the wrong pair, which makes met1 worse. L30d, the best, was
taken into layout run L31 on the main checkout together with the slew
limits of run record R16; L32, which added the SRAM clock buffers of R16,
read -0.509 ns after repair on the global routes and -2.012 ns final, with
slews up to 1.73 ns in the ECO stage, which points at detours that the
global route no longer kept off late nets. The cause was not traced
further. With both routers timed again (L33) the same changes gave +0.311
ns, so the routers keep their timing, and the wire target stays open
after six attempts.

Flow extraction against sign-off's
==================================

The flow's final extraction (``lugo_rake.slow.spef``) and sign-off's
(``parasitics/ss_100C_1v60.spef`` of the clean-checkout run of R14) were
compared net by net on the same final DEF. Both take the kit's max rules.
The flow's total is 1,251 pF, sign-off's 1,164 pF, and per net the ratio
(sign-off over flow) is:

=======================  =======  ======  =====  ======  =====  =============
Nets                     Count    Median  1%     99%     Most   Over 1.12
=======================  =======  ======  =====  ======  =====  =============
over 0.01 pF (flow)      30,041   0.940   0.799  1.088   1.334  108
over 0.05 pF             5,244    0.997   0.874  1.124   1.328  56
over 0.10 pF             779      1.014   0.883  1.126   1.190  9
clock nets over 0.02 pF  1,605    0.998   0.786  1.093   1.139  2
=======================  =======  ======  =====  ======  =====  =============

The largest ratios lie on nets along the SRAMs: 11 of the 60 largest over
0.02 pF end at an SRAM pin, first ``net105`` (1.334, addr1[3] of deskew
bank 3) and ``net74156`` (1.328, addr0[5] of sample bank 2, the pin that
failed the sign-off of L28). For ``net74156`` the router's extraction gave
0.0985 pF again with the LEFs that sign-off reads and sign-off's cut
resistances, 0.0952 pF with the metal fill taken out, and 0.0974 to 0.0985
pF with each of its older extraction engines, against sign-off's 0.1307 pF.
The difference thus lies in the two extraction engines and could not be
removed from the flow's side.

Timed in the router on each SPEF, pins whose flow slew exceeds 0.30 ns read
0.964 times as much at sign-off at the median and up to 1.289 times
(addr0[5] of sample bank 2, 0.3725 against 0.4801 ns), 1.249 at addr0[8] of
the same bank and at most 1.172 on pins of standard cells. The flow's
largest slew is 0.436 ns, and on sign-off's SPEF 0.480 ns; sign-off's own
report (``max_slew.rpt``, func, ss_100C_1v60) gives 0.4813 ns at that pin,
4% under the SDC's 0.5 ns, to which [[timing.macro_pin]] holds it.
The ECO stage's limit of 0.44 ns covers 1.136 times, so it does not cover
the SRAM pins (0.38 ns would) nor the worst standard-cell pins (0.42 ns
would). The clock nets of one gated branch (``clknet_3_1_0__000776_`` and
its neighbours, 0.22 to 0.26 pF, 7% to 8% more at sign-off) reach 0.47 ns
at sign-off. The stage's repair, which aims 10% under its limit, left those
clock pins at 0.436 ns in the flow, so it does not repair clock nets. The limit
was left as it is, since L29 passes sign-off's slew check and a new limit
changes the layout; it is a known weakness of later layouts.

Idle-power precision
====================

The idle-power check now reads the power report at six significant digits
(commit 1bc4c3a). On L29 (``make idle_power THREADS=4``, 7 minutes):

.. code-block:: text

   idle power   standard cells   14.314 mW (sequential 6.604, combinational 0.511, clock 7.199), SRAMs 0.213 mW left out
   full power   standard cells  160.981 mW (sequential 70.333, combinational 15.315, clock 75.333), SRAMs 35.372 mW left out
   ratio        8.9% of full load, limit 15%  PASS  (netlist activity)

With three digits the check had read 14.287 against 160.600 mW.

Views checks in the release clone
=================================

In the clone of release commit 619750c, whose build folder holds L29 (final
DEF md5 0e626f13...), ``make views_arcs views_top THREADS=4`` passed in 15
minutes with the figures of R14:

.. code-block:: text

   arcs slow: 286 arcs compared, largest difference 5.2 ps
   arcs typical: 286 arcs compared, largest difference 2.5 ps
   arcs fast: 286 arcs compared, largest difference 2.1 ps
   views_arcs: PASS
   slow: worst setup 0.549 ns, hold 0.665 ns, 10 unconstrained endpoints (10 from the model and SDC)
   typical: worst setup 2.654 ns, hold 0.302 ns, 10 unconstrained endpoints (10 from the model and SDC)
   fast: worst setup 3.565 ns, hold 0.168 ns, 10 unconstrained endpoints (10 from the model and SDC)
   views_top: PASS

Clock skew
==========

Sign-off's clock skew at the slow corner rose from 0.598 ns (L27) to
0.667 ns (L29). L27 was rebuilt from its commit af19bd4 in a separate work
tree (``make final THREADS=8``, 4 minutes) and ``make clock_balance`` run
on both layouts. In the flow's extraction the registers' clk arrivals
span 4.934 to 5.376 ns on L27 and 4.927 to 5.431 ns on L29, and the late
end lies in finger 4's gated branch (``g_finger_gate[4]``, net suffix
``_000776_``) on both. Its latest register, ``g_finger[4].u_finger.
g_tap[2].g_antenna[1].low_imag[2]``, is clocked 95 ps later on L29:

.. code-block:: text

   net                      L27: met2 / met3 / met4 um, pF     L29: met2 / met3 / met4 um, pF    buffer delay L27 / L29 (ns)
   clknet_2_0_0__000776_    11 / 543 / 597,  0.249             0 / 539 / 644,  0.269             0.479 / 0.498
   clknet_3_1_0__000776_    19 / 1000 / 290, 0.269             1 / 1003 / 314, 0.279             0.627 / 0.652
   clknet_4_4__f__000776_   84 / 105 / 430,  0.112             0 / 118 / 511,  0.128             0.546 / 0.580

The clock layer range of L28 (run record R14) took the last met1 and met2
pieces of these nets to met3 and met4, with their lengths within 3%, and
they now carry 4% to 14% more capacitance, which makes each buffer of the
branch slower. These are the nets whose pins sign-off reads at 0.47 ns of
slew (section Flow extraction against sign-off's). No limit applies to the
skew, and every port register stays within its window.

Failed or unchecked
===================

The wire correlation target stays open after six attempts, and the
all-module mutant bar at 25 of 30 (run record R10). Run L30 was stopped in
detailed routing and gives no final figures. Runs L30b to L30e ran in a
separate work tree and were not signed off; their wire figures come from
``make wire_correlation`` on each.

The ECO stage's slew limit does not cover the measured spread between the
two extractions on SRAM pins and on the worst standard-cell pins (section
Flow extraction against sign-off's); L29 passes with 0.019 ns in hand.
