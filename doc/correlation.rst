.. ===========================================================================
.. correlation.rst  Wire RC fit and stage margins
.. ===========================================================================

LUGO-RAKE correlation record
############################

.. sectnum::

Wire RC of the flow
===================

Every stage from synthesis to global route, and every own check that
estimates wires, times the block on an estimate that takes one capacitance
and one resistance per um for each routing layer and one resistance per cut
for each via layer. These values are set in the technology set-up
(``set_rc.tcl``), which ``flow/tech/generate.tcl`` writes from the kit and
from the fit in ``flow/tech/rc_fit.tcl``. Placement and the clock tree take
them on Steiner lengths (signal nets from met2 and met3, clock nets from met3
and met4), and global route on the global routes. Sign-off and the flow's
final extraction use OpenRCX with the kit's max rules at the slow corner.

The signal layers met1 to met4 take the fitted values. Every via layer keeps
the kit's resistance, because the extractor reads a via's resistance from the
database, where ``set_layer_rc -via`` writes it, while sign-off reads the
kit's. A fitted via value would therefore move the flow's own extraction away
from sign-off.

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
charged to the layers. The capacitance is fitted on the global-route lengths,
because the stages estimate on global routes, and these run longer than the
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

A fit made on the nets of layout run L53b, which the set-up built, gives met1
2.8% and met2 3.3% less capacitance, and met3 6.4% and met4 10.7% more. L53b
carries more of its long nets on met4 than L53a, whose met4 is thus less
crowded. The fit therefore holds within about 11% from one layout to the
next, not within the 3% of the routed-length fit. The crowding of met4 is
inferred from the net counts per layer and was not measured.

Estimated against extracted delay
=================================

``make wire_correlation`` compares each net's Elmore delay from the driver to
its farthest load, pin capacitance included, between the estimate on the
global routes and the final extraction. A net counts under the signal layer
that carries at least half of its routed length. The target is a median
ratio within 10% of 1 on every layer, for routed nets over 100 um.

The following table gives the median ratio (estimated over extracted) with
its 10th and 90th percentiles on layout run L53b, which the set-up built and
which the sign-off record of this release rebuilt.

=======  ======  ====================  ==========================
Layer    Nets    Ratio on L53b         Global over routed length
=======  ======  ====================  ==========================
met1     3,361   0.945 (0.738, 1.262)  1.298
met2     4,333   0.966 (0.800, 1.233)  1.274
met3     4,015   0.905 (0.677, 1.153)  1.200
met4     3,285   1.074 (0.879, 1.298)  1.102
=======  ======  ====================  ==========================

Every layer lies within 10%, and met3 keeps the least room. The met4 figure
rests on a fit of the layout before. The estimate that the same scripts make
with a fit of a layout's own nets reads met4 slow by more than 10% (1.145 on
L53, 1.158 on L53b's routes with L53b's fit, 1.140 on L54), because a met4
net's delay grows with both the resistance and the capacitance of its longer
global route, which one capacitance per layer cannot take up for every
layout at once.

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

On L53b, which the set-up built, the wire delay of the 200 worst endpoints
is longer (1.222 ns at the median, 1.843 ns at the 90th percentile), and the
same derivation would give 0.47 ns. The set-up keeps the figure of L53a, on
which it was derived. The stage correlation below shows that no endpoint
that meets the margin fails sign-off on L53b.

Stage correlation
=================

``make stage_correlation`` times every endpoint at placement, after the
clock tree and after global route, each on its own estimate, and at sign-off
on a fresh extraction of the final DEF. No endpoint that meets a stage's
margin may fail sign-off, and the 200 worst endpoints after global route must
lie within 0.25 ns of their sign-off slack. The following table gives the
results on L53b.

===============  ===========  ==========  =========================================
Stage            Worst slack  Margin      Endpoints that meet it and fail sign-off
===============  ===========  ==========  =========================================
placement        0.708 ns     0.54 ns     0 of 38,678
clock tree       0.554 ns     0.44 ns     0 of 38,678
global route     0.377 ns     0.39 ns     0 of 38,677
sign-off         0.345 ns
===============  ===========  ==========  =========================================

Of the 200 worst endpoints after global route, 9 lie more than 0.25 ns from
their sign-off slack (mean difference -0.036 ns, largest -0.433 ns), so that
target is missed. All 9 are recovery checks of the read sequencer's bank
address registers, reached from the core reset synchronizer through a chain
of 29 buffers that repair built across the block. On the worst of them the
synchronizer's clock arrives 0.30 ns later on the global routes than on the
extracted ones, the chain takes 0.28 ns longer (about 10 ps a stage), and
the capture clock arrives 0.15 ns later, so the global route reads 0.43 ns
below sign-off.

Layouts
=======

The following table lists the layouts of this record. Each ran at 8
threads. Run record R26 gives their figures and what was decided.

=======  =====================================================  ===========================
Run      Set-up                                                 Final setup, func slow (ns)
=======  =====================================================  ===========================
L53a     present RTL, estimate from the kit's extraction rules  +0.280
L53      capacitance fitted on L53a's routed lengths            +0.074
L53b     capacitance fitted on L53a's global-route lengths      +0.345
L54      capacitance fitted on L53b's global-route lengths      +0.049
=======  =====================================================  ===========================

Earlier set-ups, from the fit of layout run L21 to the estimates from the
extraction rules that layout runs L25 to L52 used, are recorded in run
records R08 and R13 to R18.
