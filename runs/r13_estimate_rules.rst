.. ===========================================================================
.. r13_estimate_rules.rst  Estimates from the extraction rules, layout run L25
.. ===========================================================================

R13 Estimates from the extraction rules
#######################################

.. sectnum::

Cause
=====

Up to layout run L24 every estimate of the flow took one capacitance and
one resistance per um for each layer (``set_rc.tcl``, from the fit of run
record R08). On L24 the estimate on the global routes gave the nets a total
capacitance of 1,535 pF, against 1,266 pF in the final extraction with the
kit's max rules, so it read 21% heavy. The fit was made per um of detailed
route, while the estimate runs along the global routes, which are 11% to 36%
longer, and clock nets, with fewer neighbours, carry less capacitance per um
than the signal nets of the fit. Global route read the 200 worst endpoints
0.409 ns below sign-off on average, 158 of them by more than 0.25 ns.

Fix
===

The router can read the kit's extraction rules for its estimates, which then
foretell extraction from them. The tool set-up's hook ``estimate_from_rules``
reads the slow corner's rules after ``set_rc.tcl``, in every stage of the
flow (``load_timing``) and in every check that estimates wires
(``load_wire_values``). The rules come last, since a later ``set_layer_rc``
would end them. Both corners of a stage take the slow corner's rules, as
they took one set of layer values before.

The change was first judged without a new layout, by timing L24's own
global-route database with the rules and comparing it with L24's sign-off
slacks in the stage check:

.. code-block:: text

   L24 global routes, layer values:   total C 1535 pF; 200 worst: stage minus sign-off slack mean -0.409 ns; 158 beyond 0.25
   L24 global routes, rules:          total C 1246 pF; 200 worst: stage minus sign-off slack mean -0.029 ns, largest -0.233; 0 beyond 0.25
   L24 final extraction, max rules:   total C 1266 pF

Layout run L25
==============

Layout run L25 is L24's commit with the rules in every stage (commit
b6e07c3, ``make final THREADS=8``, about 5 minutes; a second build gave the
same final DEF). Repair now sees less load after global route, so it adds
fewer cells, and the final setup slack is smaller:

.. code-block:: text

   scene func_slow    setup    0.273  hold    0.473      (after global route and its repair)
   worst slack with the global route margin 0.073
   scene func_slow    setup    0.137  hold    0.486      (final, extracted)
   scene func_fast    setup    3.190  hold    0.088
   global_route  200 worst: stage minus sign-off slack mean -0.008 ns, largest +0.268 at
       g_finger[2].u_finger.g_tap[0].g_antenna[1].low_real[7]$_DFFE_PP_/D; 2 beyond 0.25  FAIL

The two endpoints beyond 0.25 ns (by 18 and 9 ps) are captured in finger 2
from ``g_finger[2].u_finger.code_swap``. Their launch clock reaches the
register 0.267 ns later at sign-off than after global route. On the way, net
``clknet_3_1_0__000774_`` of finger 2's gated tree carries 0.104 pF on the
global route and 0.163 pF extracted. Its global route puts 566 of 745 um on
met1 and met2, and the detailed route 576 of 704 um on met3 and met4. Over
all 2,675 clock nets the global routes put 56% of their length on met1 and
met2, the detailed routes 38%.

Clock layers (layout run L26)
=============================

Layout run L26 gave the clock nets met3 to met4 in global routing
(``set_routing_layers -clock``) and was rebuilt from global route. The
global routes still carried 265 mm of the clock nets on met1 and met2, 43%
of their length, so the setting did not keep them there. Timing and the
stage figure got worse, and the change was taken back:

.. code-block:: text

   worst slack with the global route margin -0.018
   scene func_slow    setup    0.082  hold    0.493      (final)
   global_route  200 worst: stage minus sign-off slack mean -0.006 ns, largest -0.625 at
       u_timing_nco.phi[20]$_DFFE_PP0P_/D; 5 beyond 0.25  FAIL

The NCO's phase registers read 0.6 ns low again, as on L22 (run record R08),
where one of their nets detoured on the global routes.

Wire correlation
================

With the rules, met3 and met4 come within 10% and met1 and met2 read 24% and
15% fast:

.. code-block:: text

   met1    2545 nets  estimated/extracted delay: median 0.757, 10% 0.331, 90% 1.166  FAIL
   met1          global over routed length: median 1.243; on met1 itself 0.795
   met2    3229 nets  estimated/extracted delay: median 0.852, 10% 0.412, 90% 1.194  FAIL
   met3    3805 nets  estimated/extracted delay: median 0.949, 10% 0.558, 90% 1.782  PASS
   met4    3203 nets  estimated/extracted delay: median 1.014, 10% 0.622, 90% 2.171  PASS

A net counts under the layer that carries most of its detailed route. The
global routes of the met1 nets keep only 80% of that length on met1 and put
the rest on the upper layers, whose resistance per um is a seventh. Why the
estimate reads these nets fast although their global routes are 24% longer
was not traced.

Figures
=======

The following table compares the layouts. Setup and hold are the flow's
figures at the slow corner (hold also at the fast one), func mode.

========================================  ===============  ===============  ===============
Figure                                    L24              L25              L26
========================================  ===============  ===============  ===============
estimate                                  layers           rules            rules
clock nets in global route                met1-met4        met1-met4        met3-met4
global route setup after repair, ns       -0.195           +0.273           +0.182
final setup, ns                           +0.377           +0.137           +0.082
final hold, slow / fast, ns               0.502 / 0.108    0.486 / 0.088    0.493 / 0.111
global route overflow, first / final      94 / 0           95 / 0           108 / 0
router DRC markers, final                 0                0                0
placed utilization                        58.0%            57.2%            \-
200 worst, mean difference, ns            -0.409           -0.008           -0.006
200 worst beyond 0.25 ns                  158              2                5
wire ratio met1 / met2                    0.857 / 0.959    0.757 / 0.852    0.759 / 0.859
wire ratio met3 / met4                    1.094 / 1.232    0.949 / 1.014    0.954 / 1.013
========================================  ===============  ===============  ===============

Slew limit of the ECO stage (layout run L27)
============================================

A clean-checkout sign-off of L25 (commit b6e07c3) failed the electrical
check on three pins, which the flow's final report also showed at the limit:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 352 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst antbuf77635/A 0.5195 ns (at most 0.5), ANTENNA_73/DIODE 0.5194 ns (at most 0.5)
   antbuf77635/A                           0.50    0.50   -0.00 (VIOLATED)      (flow, final report)
   eco before setup   0.156 ns  hold   0.089 ns  slew 0  capacitance 0         (flow, ECO stage)

With fewer repair buffers than L24, one net now sits at the limit, and the
ECO stage, which counted slew against the SDC's 0.5 ns, found nothing to
repair. The stage now counts and repairs slew against 0.475 ns in every
mode, 5% under the limit, which covers the 3.9% between the flow's reading
and sign-off's on that pin. Layout run L27 is L25 rebuilt from the ECO stage
with it:

.. code-block:: text

   eco before setup   0.156 ns  hold   0.089 ns  slew 2  capacitance 0
   [INFO RSZ-0039] Resized 6 instances.
   [INFO RSZ-0038] Inserted 10 buffers in 8 nets.
   eco round 1 setup   0.156 ns  hold   0.089 ns  slew 0  capacitance 0
   eco: changed cells 21, rerouted nets 13

The final report lists no slew over the limit, and setup and hold stay at
+0.137 and +0.088 ns. Every own check but the two correlations passes on
L27 (``make checks THREADS=4``), whose figures equal L25's but for met2
(0.853) and the 90th percentile of met4 (2.148). L27 is the layout of
release 1.1.

Sign-off and release 1.1
========================

Commit af19bd4 was cloned beside the locked limits into a new folder with an
empty build folder, and ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``
was run there. It built the layout again (final DEF equal to L27's) and took
the sign-off in 29 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 305 s
   PASS  slack        48 of 48 items passed, 309 s
   PASS  ir           2 of 2 items passed, 824 s
   OPEN  mutants      1 of 2 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1720 s
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures were committed as runs/signoff.csv in 5e90204. A second clone of
the release commit 172237a, on the same build folder, ran ``signoff run
signoff/lugo_rake.toml --release -j 8`` (29 minutes), which compared the
lock and the record and failed on the mutant bar alone:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  crossings    7 of 7 items passed, 162 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  macros       7 of 7 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  electrical   19 of 19 items passed, 320 s
   PASS  slack        48 of 48 items passed, 323 s
   PASS  corners      12 of 12 items passed, 324 s
   PASS  exceptions   3 of 3 items passed, 619 s
   PASS  constrained  19 of 19 items passed, 620 s
   PASS  clocks       16 of 16 items passed, 620 s
   PASS  sdc          21 of 21 items passed, 620 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  power        4 of 4 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  ir           2 of 2 items passed, 845 s
   FAIL  mutants      1 of 2 items passed, 1000 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 1025 s
   PASS  rtl          7 of 7 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1709 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_chip_cycles=26.292 synth_cells=90894 die_area_um2=6.0704e+06 cell_area_um2=1.2656e+06 power_mw=280.35 period_ns=9.433 setup_slack_ns=0.2066 hold_slack_ns=0.08407 ...
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``make checks THREADS=4`` on the release clone passed every own check but
the two correlation targets, which signoff/pending lists. Release 1.1 is
commit 172237a. The block is not signed off: the mutant bar is missed by
one, and the wire correlation, stage correlation and Liberty arc items stay
open in signoff/pending with their figures and causes.

Failed or unchecked
===================

Both correlation targets stay open. The stage target is missed by two
endpoints of one clock branch (L25 and L27 alike), the wire target on met1 and met2. The clock
layer setting of L26 did not keep the clock nets on met3 and met4, and the
router's own net layer range was not tried on clock nets. The stage margins
were not derived again for the rules and stay those of R08. The fast corner
takes the slow corner's rules in the estimates, which was not measured
against a fast extraction.

``.ci/run`` was run on commit c171ad4 in a new clone with an empty HOME and
an empty build folder. It installed its packages, built the layout (final
DEF equal to L27's) and passed in 23 minutes (ci-function and ci-layout
SIGNOFF PARTIAL with the mutant bar open, flow gate PASS, every own check of
CI passed). ``make views_arcs`` and ``make views_top`` were run on L27 in the
working checkout, not in the release clone.
