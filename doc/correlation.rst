.. ===========================================================================
.. correlation.rst  Wire RC fit and stage margins
.. ===========================================================================

LUGO-RAKE correlation record
############################

.. sectnum::

Wire RC of the flow
===================

Every stage from synthesis to global route, and every own check that
estimates wires, times the block on the estimates of the technology set-up,
which ``flow/tech/generate.tcl`` writes from the kit and from the fit in
``flow/tech/rc_fit.tcl``. Synthesis takes the signal values of
``set_rc.tcl`` for its own wire estimate. Sign-off and the flow's final
extraction use OpenRCX with the kit's max rules at the slow corner.

Global route, and the checks that read global routes, estimate on the
global routes with one capacitance and one resistance per um for each
routing layer and one resistance per cut for each via layer
(``set_rc.tcl``). The signal layers met1 to met4 take the fitted values.
Every via layer keeps the kit's resistance, because the extractor reads a
via's resistance from the database, where ``set_layer_rc -via`` writes it,
while sign-off reads the kit's. A fitted via value would therefore move the
flow's own extraction away from sign-off.

Placement and the clock tree estimate on Steiner trees of the placed pins
(``set_rc_placement.tcl``), which are shorter than the routes and carry no
layers. The router's estimate prices them as follows, as read from its
estimates at unit values (run record R27):

- A signal net, and a clock net at the registers, takes its capacitance from
  ``set_wire_rc -signal``, one value per um of tree fitted on its own
  (section 2.4). Its resistance is the signal value on a short net and the
  per-layer values of the layers that the router expects on a long one.
- A clock trunk, a clock net above the leaves, takes both from the per-layer
  values. ``set_rc_placement.tcl`` scales these by the trunk factors of the
  fit, which global route does not take.
- ``set_wire_rc -clock`` keeps the values of met3 and met4, where the long
  clock nets are routed.

Fit
===

Method
------

The fit is made on every routed net over 100 um of one layout. Each net's
capacitance and resistance are read from the flow's final extraction
(``lugo_rake.slow.spef``), its detailed-routed length per layer and cut count
per via layer from the final database, and its length per layer on the global
routes from the same database. The resistance is fitted by least squares on
the routed lengths and the cut counts together, so that via resistance is not
charged to the layers. The per-layer capacitance is fitted on the global-route lengths,
because global route estimates on them, and these run longer than the
detailed routes on every layer (route excess, the global over routed length
of all the nets together). ``make wire_correlation WIRE_FIT=global`` makes
the fit and writes its record, and ``make rc_fit`` copies it into
``flow/tech/rc_fit.tcl``. ``rc_fit`` takes the estimate's error only from a
record whose estimate used the fitted values, so a new fit is written first
with ``fit_rc.tcl -values``, the set-up is regenerated, and the estimate is
measured again before any stage can run.

Fitted values
-------------

The set-up holds the fit of layout run L53a (15,884 nets), the layout of the
present RTL and outline that was built with the previous set-up. The
following table gives it beside the capacitance fitted on the routed lengths
of the same nets and the kit's values. The kit's resistance is that of the
max rules, and its capacitance is the rules' value for a wire with neighbours
one free track away, averaged between a lone wire and one between full
layers.

========  ==========  ==========  ==========  ===========  ===========  ==========
Layer     C, set-up   C, routed   C, kit      R, set-up    R, kit       Route
          (fF/um)     (fF/um)     (fF/um)     (ohm/um)     (ohm/um)     excess
========  ==========  ==========  ==========  ===========  ===========  ==========
met1      0.1758      0.2172      0.1803      1.6609       1.6647       1.221
met2      0.1676      0.1974      0.1554      1.6594       1.6647       1.239
met3      0.1746      0.2186      0.1999      0.22924      0.23224      1.210
met4      0.1865      0.1997      0.1729      0.23019      0.23224      1.138
========  ==========  ==========  ==========  ===========  ===========  ==========

The routed-length capacitance lies within 3% of the fit of layout run L21
on every layer. Met1 and met3 read below the kit's capacitance in the
set-up, which their route excess accounts for. Met3 fits 1.3% below the
kit's resistance while via3 fits 3.2% above it, since the joint fit can trade
resistance between a layer and its cuts.

The following table gives the fitted resistance per cut, which is recorded
and not used (section 1).

=========  ==========  ==========
Via        L53a (ohm)  Kit (ohm)
=========  ==========  ==========
mcon       9.247       9.30
via        4.222       4.50
via2       3.302       3.41
via3       3.519       3.41
=========  ==========  ==========

Residual
--------

The capacitance fit meets each net's extracted capacitance within 12.9% at
the median and 33.5% at the 90th percentile (6.5% and 15.1% when fitted on
the routed lengths), since a net's global route differs from its detailed
route by more than the layer's average excess. The resistance fit meets
each net within 0.2% and 0.5%.

A fit made on the nets of layout run L53b, which the per-layer fit built, gives met1
2.8% and met2 3.3% less capacitance, and met3 6.4% and met4 10.7% more. L53b
carries more of its long nets on met4 than L53a, whose met4 is thus less
crowded. The fit therefore holds within about 11% from one layout to the
next, not within the 3% of the routed-length fit. The crowding of met4 is
inferred from the net counts per layer and was not measured.

Estimates on placed nets
------------------------

``make wire_correlation`` also estimates the routed layout's nets as placement
does, once with the set-up's values and twice at unit values per um of tree
(1e-3 and 2e-3 pF and kilohm). At the unit a tree net's total gives its tree
length, and a clock trunk, which the estimate prices by the per-layer values,
keeps its total when the unit doubles. The tree nets' capacitance per um of
tree is fitted by least squares on the tree lengths. The trunks' capacitance
factor is their extracted over estimated total, and the resistance factor
brings their median Elmore delay, with the fitted capacitance, to that of
extraction. ``make rc_fit RC_FIT_OPTIONS=-steiner`` copies these values into
``flow/tech/rc_fit.tcl`` and keeps its per-layer values, which the record's
estimate must have used, since the trunk factors apply to them.

The set-up holds the fit of layout run L53c (12,513 tree nets and 797
trunks, routed nets over 100 um): 0.2277 fF per um of tree, and factors of
1.352 on capacitance and 0.682 on resistance for the trunks. The following
table gives the estimate on placed nets against extraction on layout run
L56, which the present set-up built, as the median ratio of capacitance and
of Elmore delay.

==========  ======  ===========  ======================
Nets        Count   Capacitance  Delay (10%, 90%)
==========  ======  ===========  ======================
tree        12,057  1.014        0.478 (0.312, 0.695)
trunk       895     1.011        1.156 (0.682, 1.462)
==========  ======  ===========  ======================

The capacitance is judged like a layer's delay, with a median within 10% of
1, because it is the load that placement repair and the clock tree size
cells for. The delay is reported and not judged. The
trunk factors apply to every per-layer value of these stages, so a long
signal net, whose resistance the estimate takes from those values, reads
its wire delay about half of extraction at placement; no values of the
set-up set the trunks and the long signal nets right together. The clock
nets at the registers take their resistance from ``set_wire_rc -signal``
alone, and signal nets take none of it. Values fitted on L55's own nets to
the summed delay of trunks and of the clock nets at registers (x 0.571 on
the trunks' resistance) made the tree later and its edges slower, so the
set-up keeps the fit above (run record R28).

Estimated against extracted delay
=================================

``make wire_correlation`` compares each net's Elmore delay from the driver to
its farthest load, pin capacitance included, between the estimate on the
global routes and the final extraction. A net counts under the signal layer
that carries at least half of its routed length. The target is a median
ratio within 10% of 1 on every layer, for routed nets over 100 um.

The following table gives the median ratio (estimated over extracted) with
its 10th and 90th percentiles on layout run L56, which the set-up built and
which the sign-off record rebuilt.

=======  ======  ====================  ==========================
Layer    Nets    Ratio on L56          Global over routed length
=======  ======  ====================  ==========================
met1     3,217   0.946 (0.732, 1.236)  1.253
met2     3,693   0.969 (0.794, 1.249)  1.223
met3     4,368   0.910 (0.664, 1.170)  1.179
met4     3,385   1.072 (0.881, 1.290)  1.098
=======  ======  ====================  ==========================

Every layer lies within 10%, and met3 keeps the least room. A layout from
L55's placement with another clock tree (run record R27) read met3 at
0.894, because its signal nets on met3 read 0.861, so the figure moves by
about 2% with the routes of one placement. The fit of the set-up was made on L53a, two layouts
before. The estimate that the same scripts make with a fit of a layout's
own nets reads met4 slow by more than 10% (1.145 on L53, 1.158 on L53b's
routes with L53b's fit, 1.140 on L54), because a met4 net's delay grows with
both the resistance and the capacitance of its longer global route, which
one capacitance per layer cannot take up for every layout at once.

Stage margins
=============

Each stage keeps a setup margin in hand for the stages after it. The margin
at global route covers the part of a worst path's wire delay that the
estimate on the global routes can miss. That part is the estimate's error,
one less the 10th percentile of the delay ratio over every net over 100 um.
With the set-up's values on L53a's global routes the ratio reads 0.748 at
the 10th percentile, 0.970 at the median and 1.264 at the 90th, so the error
is 0.252. The wire delay of a worst path is the setup slack that the
extracted wires take from each of the 200 worst endpoints, found by timing
the routed layout again with no parasitics (``make path_wire_delay``). On
L53a it is 0.863 ns at the median, 1.507 ns at the 90th percentile and
1.968 ns at most. The margin is 0.252 x 1.51 ns, rounded up to 0.39 ns. The
increments for the clock tree and placement are allowances that no run has
measured.

The following table gives the margins of the set-up.

=============  ===========  ==========================================
Stage          Margin       Source
=============  ===========  ==========================================
global route   0.39 ns      0.252 x 1.51 ns, layout run L53a
clock tree     0.44 ns      global route + 0.05 ns allowance
placement      0.54 ns      clock tree + 0.10 ns allowance
floorplan      0.64 ns      placement + 0.10 ns allowance
synthesis      0.74 ns      floorplan + 0.10 ns allowance
hold, every    0.10 ns      no derivation
=============  ===========  ==========================================

On L56, which the set-up built, the estimate's error on the global routes is
0.256 (10th percentile 0.744), and the wire delay of the 200 worst
endpoints is 1.046 ns at the median and 1.496 ns at the 90th percentile, so
the same derivation gives 0.39 ns, the set-up's figure. The stage
correlation below shows that no endpoint that meets a margin fails sign-off
on L56.

Stage correlation
=================

``make stage_correlation`` times every endpoint at placement, after the
clock tree and after global route, each on its own estimate, and at sign-off
on a fresh extraction of the final DEF. No endpoint that meets a stage's
margin may fail sign-off, and the 200 worst endpoints after global route must
lie within 0.25 ns of their sign-off slack. The following table gives the
results on L56.

===============  ===========  ==========  =========================================
Stage            Worst slack  Margin      Endpoints that meet it and fail sign-off
===============  ===========  ==========  =========================================
placement        0.253 ns     0.54 ns     0 of 38,678
clock tree       0.440 ns     0.44 ns     0 of 38,712
global route     0.454 ns     0.39 ns     0 of 38,712
sign-off         0.334 ns
===============  ===========  ==========  =========================================

Placement left 7 endpoints below its margin. Of the 200 worst endpoints
after global route, 2 lie more than 0.25 ns from their sign-off slack
(0.303 and 0.298 ns), so that target is missed. Both are launched by the
tracker's ``intake_antenna``. On each, the ECO stage sized the launch clock
buffer up from clkbuf_4 to clkbuf_8 after global route, which accounts for
0.19 ns, and three long met4 data nets that the estimate on the global
routes charges 1.27 to 1.36 times their extracted capacitance add 0.12 ns.
Only the worst path to each was read.

Layouts
=======

The following table lists the layouts of this record. Each ran at 8
threads but L55b, L56a and L56 (4 threads). Run records R26 to R28 give
their figures and what was decided.

=======  =====================================================  ===========================
Run      Set-up                                                 Final setup, func slow (ns)
=======  =====================================================  ===========================
L53a     present RTL, estimate from the kit's extraction rules  +0.280
L53      capacitance fitted on L53a's routed lengths            +0.074
L53b     capacitance fitted on L53a's global-route lengths      +0.345
L54      capacitance fitted on L53b's global-route lengths      +0.049
L53c     L53b with the ECO stage's macro clock repeater         +0.475 (sign-off)
L55a     L53b's values, placed nets fitted, trunk load factor   +0.688 (sign-off)
L55b     L55a with the trunk resistance factor                  +0.472 (sign-off)
L55      L55b with a tree slew aim of 0.22 ns                   +0.346 (sign-off)
L56a     L55 with placed nets refitted on L55's own nets        +0.358 (sign-off)
L56      L55's values, clock feed, split gates, routed balance  +0.416 (sign-off)
=======  =====================================================  ===========================

Earlier set-ups, from the fit of layout run L21 to the estimates from the
extraction rules that layout runs L25 to L52 used, are recorded in run
records R08 and R13 to R18.
