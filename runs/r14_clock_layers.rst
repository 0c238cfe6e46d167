.. ===========================================================================
.. r14_clock_layers.rst  Clock nets on the upper layers, views timed as sign-off
.. ===========================================================================

R14 Clock nets on the upper layers and the views' gate timing
#############################################################

.. sectnum::

Starting point
==============

Release 1.1 (layout run L27, run record R13) left four items open besides
the mutant bar: the wire and stage correlation targets and the Liberty arc
of host_out_ready, whose slow hold model was 56 ps above flat timing. This
record covers the cause and fix of the arc, a fifth attempt at the stage
target, which closed it, the slew repair that the sign-off of that layout
asked for, and release 1.2.

Liberty arc of host_out_ready
=============================

The router's timer takes inputs of a gate that carry one signal as
switching together. On the path from host_out_ready both A2 and B2 of an
o22ai_1 come from the port's net, and the router took 82 ps off its rising
edge, where sign-off's timer and the check's timer time each input on its
own. The model writer derives its hold arcs from the router's timing, so the
slow model asked 56 ps more hold than flat timing. The Liberty sessions now
time each input on its own (commits e3eb4dd and 7825109). Views rebuilt from
L27 gave every arc within 5.1 ps (slow), 2.7 ps (typical) and 2.1 ps (fast)
of flat timing, and ``make views_arcs`` passed. The paths, the delay
calculation and the figures are in run record R09, section "Gate inputs
timed one by one".

Clock nets on the upper layers (layout run L28)
===============================================

Cause
-----

On L25 and L27 two of the 200 worst endpoints after global route lay beyond
0.25 ns of their sign-off slack, both launched from one branch of finger 2's
gated clock. Its net ``clknet_3_1_0__000774_`` was globally routed on met1
and met2 and detail-routed on met3 and met4 with 57% more load (R13). The
global routes of clock nets are not held to any layer range, while the
detailed router takes long clock nets to the upper layers. L26 had given the
clock nets met3 to met4 by the layer setting for clocks, which did not keep
them there (43% of their length stayed on met1 and met2).

Fix
---

Global route now keeps every clock net whose pins span more than 150 um
(789 nets) to met3 and met4 by the router's own net layer range, which holds
in global and detailed routing alike, as it has held the long late signal
nets since L23 (commit 6c06cc7). Layout run L28 is L27 rebuilt from global
route with it. The global routes (guide lengths, which count whole gcells)
moved as follows:

.. code-block:: text

   clock nets, guides    met1      met2      met3      met4      (um)
   L27                   277242    407905    242992    106586
   L28                   233530    306827    300414    214592
   clknet_3_1_0__000774_ L27: met1 269, met2 400, met3 124, met4 110
                         L28: met1 21, met2 21, met3 352, met4 490

Result
------

Global route closed with no overflow (105 tracks after the first
iteration, 0 at the end), setup after repair on the global routes rose from
+0.273 to +0.388 ns, and the final stage read +0.298 ns setup (L27 +0.137)
and +0.103 ns fast hold (+0.088), with no router DRC marker. ``make checks
THREADS=4`` on L28 passed every own check but the wire correlation, and the
stage target passed:

.. code-block:: text

   global_route   38414 endpoints, worst slack 0.388 ns, margin 0.200: 38414 met it, 0 of them fail sign-off  PASS
   global_route  200 worst: stage minus sign-off slack mean -0.003 ns, largest +0.214 at g_finger[2].u_finger.g_tap[2].g_antenna[1].carry_real[0]$_DFFE_PP_/D; 0 beyond 0.25  PASS
   stage_correlation: PASS
   met1    2644 nets  estimated/extracted delay: median 0.758, 10% 0.343, 90% 1.181, 90% of |ratio-1| 0.674  FAIL
   met2    3366 nets  estimated/extracted delay: median 0.860, 10% 0.413, 90% 1.205, 90% of |ratio-1| 0.617  FAIL
   met3    3792 nets  estimated/extracted delay: median 0.960, 10% 0.570, 90% 1.784, 90% of |ratio-1| 0.784  PASS
   met4    3246 nets  estimated/extracted delay: median 1.008, 10% 0.643, 90% 2.150, 90% of |ratio-1| 1.150  PASS

Sign-off of L28
===============

Commit 6c06cc7 was cloned with an empty build folder and ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` run there (41 minutes; final DEF equal
to L28's). Setup came out at +0.378 ns (L27 +0.207) and hold at +0.092 ns
(+0.084), and the electrical check failed on one SRAM address pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 330 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst g_sample_bank[2].u_bank.u_macro/addr0[5] 0.5046 ns (at most 0.5)
   SIGNOFF FAIL lugo_rake (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The flow's final extraction read 0.4546 ns at that pin, under the ECO
stage's limit of 0.475 ns. The net runs 480 um along the west edge of the
SRAM from an inv_6, and sign-off's extraction gives it 0.110 pF of wire
against the router's 0.098 pF, 12% more; on L25 the pin that failed had read
3.9% above the flow. The figures of this run were not committed.

Slew limit of the ECO stage (layout run L29)
============================================

The ECO stage now repairs slew against 0.44 ns, 12% under the SDC's limit,
which covers the difference measured on L28 (commit 059c328). Layout run
L29 is L28 rebuilt from the ECO stage:

.. code-block:: text

   eco before setup   0.338 ns  hold   0.104 ns  slew 3  capacitance 0
   [INFO RSZ-0039] Resized 14 instances.
   [INFO RSZ-0038] Inserted 28 buffers in 20 nets.
   eco round 1 setup   0.338 ns  hold   0.104 ns  slew 0  capacitance 0
   eco: changed cells 51, rerouted nets 28

The address pin now reads 0.372 ns in the flow and no pin is over 0.44 ns.
The final stage reads +0.298 ns setup and +0.103 ns fast hold, as on L28,
with no router DRC marker.

Own checks on L29
=================

``make checks THREADS=4`` on L29 passed every own check but the wire
correlation, which signoff/pending keeps open with these figures:

.. code-block:: text

   utilization.total        PASS  57.2% (1242880 of 2172972 um2), 55% to 60%
   ratio        8.9% of full load, limit 15%  PASS  (netlist activity)
   met1    2647 nets  estimated/extracted delay: median 0.758, 10% 0.341, 90% 1.182, 90% of |ratio-1| 0.676  FAIL
   met2    3370 nets  estimated/extracted delay: median 0.859, 10% 0.413, 90% 1.205, 90% of |ratio-1| 0.617  FAIL
   met3    3793 nets  estimated/extracted delay: median 0.959, 10% 0.570, 90% 1.780, 90% of |ratio-1| 0.780  PASS
   met4    3242 nets  estimated/extracted delay: median 1.009, 10% 0.645, 90% 2.152, 90% of |ratio-1| 1.152  PASS
   met1    2108 nets on the global routes: median 1.065, 10% 0.712, 90% 2.048
   met2    3784 nets on the global routes: median 1.026, 10% 0.715, 90% 1.987
   met3    4399 nets on the global routes: median 0.747, 10% 0.360, 90% 1.130
   met4    3279 nets on the global routes: median 0.840, 10% 0.391, 90% 1.180
   global_route  200 worst: stage minus sign-off slack mean -0.002 ns, largest +0.214 at g_finger[2].u_finger.g_tap[2].g_antenna[1].carry_real[0]$_DFFE_PP_/D; 0 beyond 0.25  PASS
   views_check: PASS

Grouped by the layer that carries at least half of each net's global route,
which is what the estimate saw, met1 and met2 come within 10% and met3 and
met4 read fast, where grouped by the routed layer met1 and met2 read fast.
The miss thus follows the nets that detailed routing moves between layers.
No further attempt was made on this target.

The views of L29 were built by that run, and ``make views_arcs THREADS=8``
and ``make views_top THREADS=8`` passed on them:

.. code-block:: text

   arcs slow: 286 arcs compared, largest difference 5.2 ps
   arcs typical: 286 arcs compared, largest difference 2.5 ps
   arcs fast: 286 arcs compared, largest difference 2.1 ps
   views_arcs: PASS
   slow: worst setup 0.549 ns, hold 0.665 ns, 10 unconstrained endpoints (10 from the model and SDC)
   typical: worst setup 2.654 ns, hold 0.302 ns, 10 unconstrained endpoints (10 from the model and SDC)
   fast: worst setup 3.565 ns, hold 0.168 ns, 10 unconstrained endpoints (10 from the model and SDC)
   views_top: PASS

Sign-off of L29
===============

Commit 059c328 was cloned with an empty build folder and ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` run there (39 minutes, final DEF equal
to L29's). Every check passed but the all-module mutant bar, whose survivors
and count are those of run record R10:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 383 s
   PASS  slack        48 of 48 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  ir           2 of 2 items passed, 933 s
   OPEN  mutants      1 of 2 items passed, 1069 s
   PASS  lvs          10 of 10 items passed, 1470 s
   PASS  rtl          7 of 7 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 2048 s
   figures: ... cell_area_um2=1.2699e+06 ... power_mw=281.25 period_ns=9.433 setup_slack_ns=0.37767 hold_slack_ns=0.092426 ...
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures were committed as runs/signoff.csv in 293732d. The following
table compares the release layouts.

==========================================  ==================  ==================
Figure                                      L27 (1.1)           L29
==========================================  ==================  ==================
global route setup after repair, ns         +0.273              +0.388
final setup / fast hold (flow), ns          +0.137 / +0.088     +0.298 / +0.103
sign-off setup / hold, ns                   +0.207 / +0.084     +0.378 / +0.092
sign-off power, mW                          280.4               281.3
static IR drop, worst rail                  0.668% (12.0 mV)    0.673% (12.1 mV)
mean clk arrival / clock skew, slow, ns     4.957 / 0.598       4.977 / 0.667
200 worst beyond 0.25 ns                    2                   0
wire ratio met1 / met2                      0.757 / 0.853       0.758 / 0.859
wire ratio met3 / met4                      0.949 / 1.014       0.959 / 1.009
Liberty arcs, largest difference, ps        56.0                5.2
placed utilization                          57.2%               57.2%
==========================================  ==================  ==================

Failed or unchecked
===================

The wire correlation target stays open; no attempt of this record was aimed
at it. The all-module mutant bar stays at 25 of 30 (run record R10).

The ECO stage's slew limit of 0.44 ns rests on one pin of L28 read 11%
higher by sign-off than by the flow, and on one of L25 read 3.9% higher.
The two extractions were not compared over all nets, so a net that sign-off
reads more than 12% above the flow could still reach the limit on a later
layout.

The stage correlation check takes its sign-off reference from the router's
own extraction and timer, which times gate inputs that carry one signal as
switching together; sign-off's timer does not. Its effect on the check was
not measured.

The clock skew that sign-off reports at the slow corner rose from 0.598 ns
(L27) to 0.667 ns (L29), with the mean clk arrival 20 ps later. No limit
applies to it, every port register stays within its window, and the cause
was not traced.

The idle-power check reads the power report's totals, which carry three
significant digits, so its 14.287 mW is 14.5 mW less the SRAMs' 0.213 mW and
holds to about 0.05 mW; L27, L28 and L29 gave the same figures. The figures
of the failed sign-off of L28 were not committed. ``make views_arcs`` and
``make views_top`` ran in the working checkout on L29, not in the release
clone.

Release 1.2
===========

A clone of the release commit 619750c, on the build folder of the sign-off
run above (final DEF equal to L29's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` (37 minutes). It compared the lock and the
record and failed on the mutant bar alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  electrical   19 of 19 items passed, 357 s
   PASS  slack        48 of 48 items passed, 365 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  ir           2 of 2 items passed, 974 s
   FAIL  mutants      1 of 2 items passed, 1159 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  lvs          10 of 10 items passed, 1387 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  drc          3 of 3 items passed, 2184 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_chip_cycles=26.292 synth_cells=90894 die_area_um2=6.0704e+06 ... setup_slack_ns=0.37767 hold_slack_ns=0.092426 ...
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The 16 other checks passed as well. Release 1.2 is commit 619750c. The
block is not signed off: the mutant bar is missed by one, and the wire
correlation target stays open in signoff/pending with its figures and
cause.

``.ci/run`` was run on the release commit 619750c in a new clone with an
empty HOME and an empty build folder. It installed its packages, built the
layout (final DEF equal to L29's) and passed in 27 minutes (ci-function and
ci-layout SIGNOFF PARTIAL with the mutant bar open, flow gate PASS, every own
check of CI passed).
