.. ===========================================================================
.. r08_wire_fit.rst  Joint wire RC fit, stage margins
.. ===========================================================================

R08 Joint wire RC fit and stage margins
#######################################

.. sectnum::

Cause
=====

At L19 the estimated wire delay read met1 25% fast and met4 24% slow against
extraction. The factors on the kit's values had been set per layer from
median delays, each net under the layer that carried most of its length, and
did not hold from one layout to the next. The set-up also took the
resistance from the coupling tables of the rules, which hold half of the
RESOVER value that the extractor uses, so met3 and met4 ran at 0.70 and 0.51
times the extracted resistance even after their factors, and li1 at half.

Fix
===

The wire check now reads the final database and the flow's own SPEF, and
fits each net's extracted capacitance on its routed length per layer, and
its resistance on the lengths and the cut counts per via layer, over every
routed net over 100 um. The set-up takes the fitted values for met1 to met4
and the kit's RESOVER values elsewhere. Via resistance stays at the kit's
value, because ``set_layer_rc -via`` writes the database, from which the
extractor reads it:

.. code-block:: text

   probe on L21 final, total resistance of the extracted SPEF
   set_rc.tcl as built       12,727,360 ohm
   via at 9.0e-3 kohm        14,751,660 ohm
   met1 at 3.0e-3 kohm/um    12,727,360 ohm

The fit was made on layout run L21 and checked on layout run L19b (commit
4e7598c, rebuilt here). Layout run L22 is L21 rebuilt with the fit and the
new margins (L22 at 4 threads and L22 at 8 gave the same final DEF; the
record calls it L22).

.. code-block:: text

   wire_correlation on L19b with the fit
   met1    2311 nets  estimated/extracted delay: median 0.876, 10% 0.402, 90% 1.406, 90% of |ratio-1| 0.656  FAIL
   met2    3303 nets  estimated/extracted delay: median 1.025, 10% 0.552, 90% 1.490, 90% of |ratio-1| 0.593  PASS
   met3    3476 nets  estimated/extracted delay: median 1.152, 10% 0.634, 90% 2.411, 90% of |ratio-1| 1.411  FAIL
   met4    3018 nets  estimated/extracted delay: median 1.531, 10% 0.808, 90% 3.755, 90% of |ratio-1| 2.755  FAIL
   met4          global over routed length: median 1.111; on met4 itself 0.644

   stage_correlation on L22, every stage timed in the router
   global_route   38423 endpoints, worst slack 0.111 ns, margin 0.200: 38408 met it, 0 of them fail sign-off  PASS
   global_route  200 worst: stage minus sign-off slack mean -0.449 ns, largest -1.588 at u_host_link.write_value_q[26]$_DFFE_PP_/D; 154 beyond 0.25  FAIL

The fitted values agree between L21 and L19b within 2.2% on capacitance and
0.2% on resistance. The delay ratio still misses on met1, met3 and met4,
because the timing-driven detailed route moves critical nets from the met1
and met2 of their global routes to met3 and met4, and because global routes
run 11% to 36% longer than the detailed routes. The worst endpoints show the
same cause. On L22 one detoured net (2,022 um global, 426 um routed) takes
0.84 ns of the 1.38 ns by which global route reads the slack low on the path to
``u_timing_nco.phi[10]``.

A fit of the extracted values on the global routes' lengths instead, tried
as a test on L21 and L19b, gave L19b met1 0.596, met2 0.588, met3 1.059 and
met4 1.238, and was not adopted.

Layer range (layout run L23)
============================

The third attempt gives the global routes the layers that the detailed
router chooses. Before global routing, nets whose pins span more than 150 um
and whose driver has under 1.0 ns of setup slack are kept to met3 and met4
(``route_on_layers`` of the tool set-up):

.. code-block:: text

   upper layers: 1067 nets over 150 um with slack under 1.0 ns
   [INFO GRT-9038] Overflow: 94 tracks on 83 gcell edges, 83 edges short of tracks.   (L22: 63 first)
   ...                                                  0 /  0 /  0                 (final congestion)
   met2    3028 nets  estimated/extracted delay: median 0.959, 10% 0.469, 90% 1.434  PASS
   met3    3770 nets  estimated/extracted delay: median 1.094, 10% 0.640, 90% 2.195  PASS
   met1    2488 nets  estimated/extracted delay: median 0.857, 10% 0.404, 90% 1.416  FAIL
   met4    3263 nets  estimated/extracted delay: median 1.233, 10% 0.739, 90% 2.622  FAIL
   global_route  200 worst: stage minus sign-off slack mean -0.409 ns, largest -1.243 at u_timing_nco.phi[27]$_DFF_PP0_/D; 158 beyond 0.25  FAIL

Two layers now meet the wire target, and the stage target is unchanged. The
200 worst endpoints are mostly finger and tracker registers, whose paths
read 0.3 to 0.8 ns low after global route on the same cells. On
``g_finger[10]...low_real[8]`` the launch clock arrives 0.718 ns later, the
capture clock 0.469 ns later and the data 0.606 ns later on the global
routes than at sign-off, with 20% to 50% more load on each clock net. The
estimate takes one value per layer for all nets, and clock nets, with fewer
neighbours, carry less capacitance per um than the signal nets of the fit.
The earlier set-up, whose met3 and met4 resistance was 0.5 to 0.7 times the
extracted, read only 0.213 ns low on average on L21 (65 beyond 0.25 ns)
because that error offset the loads. The flow keeps the fit, which the
specification asks for, and the layer range.

Figures
=======

The following table compares the runs. Ratios are medians of estimated over
extracted delay. Setup and hold are the flow's final figures, func mode.

==================================  ==========  ==========  ==========  ==========
Figure                              L19b        L21         L22         L23
==================================  ==========  ==========  ==========  ==========
set-up                              earlier     earlier     fit         fit, layers
met1 ratio                          0.748       0.761       0.857       0.857
met2 ratio                          0.862       0.866       0.942       0.959
met3 ratio                          0.935       0.960       1.122       1.094
met4 ratio                          1.212       1.199       1.260       1.233
global route margin, ns             0.25        0.25        0.20        0.20
global route setup, ns              +0.361      +0.364      +0.111      -0.195
200 worst, mean difference, ns      \-          -0.213      -0.449      -0.409
200 worst beyond 0.25 ns            \-          65          154         158
final setup, slow, ns               +0.417      +0.514      +0.414      +0.377
final hold, slow, ns                +0.477      +0.468      +0.488      +0.502
final hold, fast, ns                +0.098      +0.095      +0.116      +0.116
global route overflow, final        0           0           0           0
instances after global route        163,774     159,145     166,841     \-
==================================  ==========  ==========  ==========  ==========

Failed or unchecked
===================

wire_correlation and stage_correlation still fail and stay open. The
increments of the margins for the clock tree and placement are allowances
that were not measured. The met1 and met2 nets whose global route follows
the detailed layers still read 19% and 28% slow on L19b, which was not
explained. The via values below the kit's are explained by landing pads from
the figures alone. Sign-off was not run on L22, and stage_correlation was
not run on L19b. L22's slack at sign-off timing in the check (0.461 ns)
differs from the flow's final figure (0.414 ns), and the SRAM derate was not
examined as a cause.
