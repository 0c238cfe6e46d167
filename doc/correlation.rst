.. ===========================================================================
.. correlation.rst  Wire RC fit and stage margins
.. ===========================================================================

LUGO-RAKE correlation record
############################

.. sectnum::

Wire RC of the flow
===================

Every stage up to global route times the block on an estimate of its wires.
The estimate takes one capacitance and one resistance per um for each
routing layer and one resistance per cut for each via layer. These values
are set in the technology set-up (``set_rc.tcl``), which
``flow/tech/generate.tcl`` writes from the kit and from the fit in
``flow/tech/rc_fit.tcl``. Sign-off and the flow's own extraction use
OpenRCX with the kit's max rules at the slow corner.

From layout run L25 on, every estimate of the flow and of its checks also
reads the kit's max rules, after ``set_rc.tcl``, and the router then
foretells extraction from them in place of the values per layer (section
3.2). The fitted values stay in the set-up and are what a stage takes where
the tool set-up is missing.

The signal layers met1 to met4 take the fitted capacitance and resistance.
Every via layer keeps the kit's resistance, because the extractor reads a
via's resistance from the database, where ``set_layer_rc -via`` writes it,
while sign-off reads the kit's. A fitted via value in ``set_rc.tcl`` would
therefore move the flow's own extraction away from sign-off, and the next fit
would then measure its own value. Raising via from 4.5 to 9 ohm by
``set_layer_rc -via`` raised the total resistance in the extracted SPEF of
layout run L21 from 12.73 to 14.75 Mohm, while a new met1 value left the SPEF
unchanged.

Fit
===

Method
------

The fit is made on every routed net over 100 um of one layout. Each net's
capacitance and resistance are read from the flow's final extraction
(``lugo_rake.slow.spef``), and its detailed-routed length per layer and cut
count per via layer from the final database. The capacitance is fitted by
least squares on the lengths, and the resistance on the lengths and the cut
counts together, so that via resistance is no longer charged to the layers.
A via of several cuts counts as the share of one cut that its resistance is.
``make wire_correlation`` makes the fit and writes the record, and
``make rc_fit`` copies the fitted values into ``flow/tech/rc_fit.tcl``.

Fitted values
-------------

The following table gives the fit made on layout run L21 (16,719 nets),
which the set-up now uses, beside the same fit on layout run L19b (16,799
nets) and the kit's values. The kit's resistance is that of the max rules,
and its capacitance is the rules' value for a wire with neighbours one free
track away, averaged between a lone wire and one between full layers.

========  ===========  ===========  ===========  ===========  ===========  ===========
Layer     C, L21       C, L19b      C, kit       R, L21       R, L19b      R, kit
          (fF/um)      (fF/um)      (fF/um)      (ohm/um)     (ohm/um)     (ohm/um)
========  ===========  ===========  ===========  ===========  ===========  ===========
met1      0.2230       0.2241       0.1803       1.6620       1.6610       1.6647
met2      0.1920       0.1904       0.1554       1.6626       1.6624       1.6647
met3      0.2137       0.2092       0.1999       0.23262      0.23228      0.23224
met4      0.1988       0.1981       0.1729       0.23238      0.23213      0.23224
========  ===========  ===========  ===========  ===========  ===========  ===========

The two layouts agree within 2.2% on capacitance and 0.2% on resistance, so
the fit holds from one layout to the next. The fitted resistance is that of
the max rules within 0.2%. These rules give met1 and met2 1.66 ohm/um, 1.86
times the 0.125 ohm/sq of the tech LEF at 0.14 um, and met3 and met4 0.232
ohm/um, 1.48 times its 0.047 ohm/sq at 0.30 um. This is why met1 and met2
read about seven times met3 and met4. Sign-off extracts with the same rules,
so the fitted values stand.

The following table gives the fitted resistance per cut.

=========  ==========  ==========  ==========
Via        L21 (ohm)   L19b (ohm)  Kit (ohm)
=========  ==========  ==========  ==========
mcon       9.230       9.229       9.30
via        4.200       4.202       4.50
via2       3.303       3.325       3.41
via3       3.387       3.397       3.41
=========  ==========  ==========  ==========

Every via fits below the kit's value, via by 0.30 ohm. Lengths run from via
centre to via centre, and the likely cause is that the extractor charges no
wire inside a via's landing pad. About 0.09 um of met1 or met2 on each side
accounts for the 0.30 ohm of via. This cause was inferred from the figures,
not traced in the extractor. The fitted via values are recorded and not used
(section 1).

Residual
--------

On L21 the fit meets each net's extracted capacitance within 6.0% at the
median and 14.5% at the 90th percentile, and its resistance within 0.12%
and 0.32%. On L19b the capacitance misfit is 6.5% and 15.3%.

Estimated against extracted delay
=================================

The check compares each net's Elmore delay from the driver to its farthest
load, pin capacitance included, between the estimate on the global routes
and the final extraction. A net counts under the signal layer that carries
at least half of its routed length. The target is a median ratio within 10%
of 1 on every layer.

The following table gives the median ratio (estimated over extracted) and
its 10th and 90th percentiles per layer. L21 and L19b were built with the
earlier set-up and are shown with it and with the fit. L22 was built with
the fit, and L23 with the fit and the layer range of section 3.1.

=======  ====================  ====================  ====================  ====================  ====================  ====================
Layer    L21, earlier set-up   L19b, earlier set-up  L21, fit              L19b, fit (check)     L22, fit              L23, fit and layers
=======  ====================  ====================  ====================  ====================  ====================  ====================
met1     0.761 (0.332, 1.290)  0.748 (0.325, 1.211)  0.889 (0.408, 1.517)  0.876 (0.402, 1.406)  0.857 (0.383, 1.415)  0.857 (0.404, 1.416)
met2     0.866 (0.424, 1.282)  0.862 (0.457, 1.232)  1.022 (0.521, 1.544)  1.025 (0.552, 1.490)  0.942 (0.469, 1.434)  0.959 (0.469, 1.434)
met3     0.960 (0.493, 2.195)  0.935 (0.510, 2.016)  1.177 (0.621, 2.619)  1.152 (0.634, 2.411)  1.122 (0.599, 2.230)  1.094 (0.640, 2.195)
met4     1.199 (0.594, 2.818)  1.212 (0.620, 3.009)  1.515 (0.782, 3.485)  1.531 (0.808, 3.755)  1.260 (0.729, 2.763)  1.233 (0.739, 2.622)
=======  ====================  ====================  ====================  ====================  ====================  ====================

The fit brings met2 to 1.02 on both layouts, but on L19b met1 reads 12% fast
and met3 and met4 15% and 53% slow, so the target is not met. The remaining
error is not in the values per layer. It comes from two differences between
the global routes, on which the estimate is made, and the detailed routes:

- The detailed router is timing driven and moves long nets with little
  slack to the upper layers. On L19b the global routes carry only 64% of the
  length that met4 nets have on met4, and most of the rest on met2, whose
  resistance per um is seven times larger. Net ``_000814_`` of L21 has
  234.6 um of met2 in its global route and 218 um of met4 in its detailed
  route.
- Global routes are longer than detailed routes by 11% to 36% at the median
  per layer, from the gcell grid and from detours around congested gcells.
  Net ``net52494`` of L22 has 2,022 um of global route against 426 um
  routed (section 5).

The following table gives, for L19b with the fit, the median global over
routed length per net and the global routes' length on the net's own layer
over its routed length on that layer.

=======  ==============  ==================
Layer    Global length   Global on layer
=======  ==============  ==================
met1     1.291           0.817
met2     1.360           1.069
met3     1.160           0.938
met4     1.111           0.644
=======  ==============  ==================

On the nets whose global route keeps within 0.85 to 1.2 of the routed length
and puts its length on the same layers within 20%, met3 reads 1.037 (621
nets) and met4 1.090 (496 nets) on L19b. The met1 and met2 nets of that kind
(138 and 279) still read 1.19 and 1.28 slow, which was not explained.

Values per layer cannot take up a change of layer. A second fit, of the
extracted values on each net's global-route length per layer, gave met1 and
met2 0.65 and 0.47 times the kit's resistance and met3 and met4 2.1 and 1.8
times. With these values L19b read met1 0.596, met2 0.588, met3 1.059 and
met4 1.238, which is no better, and they were not adopted. The target needs
the estimate to see the layers and lengths that the detailed router will
use.

Layer range for long late nets
------------------------------

Layout run L23 gives the layers that the detailed router chooses to the
global routes as well. Before global routing, every net whose pins span
more than 150 um and whose driver has less than 1.0 ns of setup slack on
the placement estimate is kept to met3 and met4 (1,067 nets, 276 mm of pin
span). Global routing then overflowed more on its first pass (94 tracks
against 63) and again closed with none, and the detailed route ended with no
marker. The met2 and met3 ratios came within 10% (0.959 and 1.094), while
met1 stayed at 0.857 and met4 at 1.233, so the target is still missed. The
final setup slack fell from +0.414 ns (L22) to +0.377 ns. The flow keeps
the layer range, since the detailed router moves these nets to the upper
layers anyway. Layout run L24, the release layout, is L23 with the ECO
stage's limit repair of 18 cells, and reads the same ratios but met4 at
1.232 and the same stage figures.

Estimates from the extraction rules
-----------------------------------

The values per layer gave L24's nets a total capacitance of 1,535 pF on the
global routes, 21% over the 1,266 pF of the final extraction, while the
router's estimate from the kit's max rules gave 1,246 pF on the same routes.
Layout run L25 takes the rules in every stage (run record R13). The
following table gives its ratios beside L24's.

=======  ====================  ====================
Layer    L24, layer values     L25, rules
=======  ====================  ====================
met1     0.857 (0.404, 1.416)  0.757 (0.331, 1.166)
met2     0.959 (0.469, 1.434)  0.852 (0.412, 1.194)
met3     1.094 (0.640, 2.195)  0.949 (0.558, 1.782)
met4     1.232 (0.739, 2.622)  1.014 (0.622, 2.171)
=======  ====================  ====================

Met3 and met4 are now within 10%, and met1 and met2 read 24% and 15% fast.
The global routes of the met1 nets keep 80% of their routed met1 length on
met1 and put the rest on the upper layers. The target stays open. The fit of
section 2 still holds on L25 within 4.0% on capacitance and 0.6% on
resistance (16,950 nets).

L29, the release layout, which also keeps long clock nets to met3 and met4,
reads met1 0.758 (0.341, 1.182), met2 0.859 (0.413, 1.205), met3 0.959
(0.570, 1.780) and met4 1.009 (0.645, 2.152). Grouped instead by the layer
that carries at least half of each net's global route, which the estimate
saw, the nets read met1 1.065, met2 1.026, met3 0.747 and met4 0.840: the
lower layers come within 10% and the upper ones read fast. This points at
the nets that detailed routing moves between layers rather than at one
layer's values.

Layer swaps in detailed routing
-------------------------------

Split by the main layer of both routes, the L29 nets that keep their layer
read met1 0.940, met2 0.960, met3 0.884 and met4 0.941. The detailed router
keeps each net within the gcells of its global route but chooses the layer
of each run itself, and moves runs between the two layers of one direction:
812 nets routed mainly on met1 were globally routed on met3 (0.404), 615 on
met2 on met4 (0.418), and 514 and 594 nets the other way (1.803 and 2.046).
Layout run L30 kept every net whose pins span more than 100 um to met3 and
met4, so that neither route could swap them. Its detailed route did not
converge (75,784 markers after six iterations, against none for L29) and
setup after repair on the global routes fell from +0.388 to +0.138 ns, so
the range was not kept (run record R15). Four more runs routed without
timing in detail, in global routing or both (L30b to L30e). The best, with
both routers untimed, read met1 0.855, met2 0.895, met3 0.962 and met4
1.013, and still swapped 515 and 614 nets down; with the SRAM clock
buffers of run record R16 the same routers lost 2 ns of setup (L32), so
the flow keeps both routers timed. L34, the layout of release 1.3, reads
met1 0.756 (0.331, 1.187), met2 0.860 (0.405, 1.179), met3 0.962 (0.569,
1.786) and met4 1.012 (0.639, 2.199). The target stayed open there.

One layer each way
------------------

From layout run L35 on, every net whose global route is longer than 80 um
keeps, by the router's net layer range, the horizontal and the vertical
layer that carry most of its global route (run record R17). The nets that
are kept to met3 and met4 already have one layer each way. The detailed
router then has no second layer of a direction to move a run to. With the
layers kept, met3 carried 16% more routed wire than the detailed router had
given it on its own, its nets' extracted capacitance rose from 0.219 to
0.237 fF/um at the median while the estimate stayed at 0.221, and met3 read
0.867. Global routing then left 30% of met3's tracks free (L37), which
brought met3's wire back from 1,567 to 1,501 mm. L39 adds a second repair on
the final global routes (section 5). L40 builds the clock tree with at most
700 um between two of its cells, which took met3 to 0.895 at the same
share, and leaves 40% of met3's tracks free (run record R18). L41 has the
same set-up with met5 supply straps 4.8 um wide, which moved the placement
(run record R19).

The following table gives the median ratio with its 10th and 90th
percentiles on the last layout with swaps and on four layouts with one
layer each way.

=======  ====================  ====================  ====================  ====================  ====================
Layer    L34                   L37                   L39                   L40                   L41
=======  ====================  ====================  ====================  ====================  ====================
met1     0.756 (0.331, 1.187)  0.919 (0.732, 1.176)  0.919 (0.732, 1.169)  0.908 (0.712, 1.145)  0.919 (0.720, 1.167)
met2     0.860 (0.405, 1.179)  0.943 (0.774, 1.152)  0.947 (0.774, 1.150)  0.937 (0.757, 1.144)  0.946 (0.779, 1.142)
met3     0.962 (0.569, 1.786)  0.904 (0.672, 1.132)  0.905 (0.675, 1.130)  0.905 (0.678, 1.143)  0.925 (0.695, 1.151)
met4     1.012 (0.639, 2.199)  0.945 (0.764, 1.103)  0.946 (0.757, 1.108)  0.951 (0.755, 1.105)  0.971 (0.786, 1.124)
=======  ====================  ====================  ====================  ====================  ====================

Every layer lies within 10% on L37, L39, L40 and L41, which differ in the
repair after global route, in the clock tree, in met3's share and in the
placement. Met3 and met1 keep the least room. The estimate foretells
extraction from the kit's rules and does not see a layer's density, so the
two horizontal layers share its error: at a met3 share of 0.50 met3 read
0.921 to 0.924 and met1 fell to 0.892 to 0.898 (run record R18). A floorplan
that crowds the horizontal layers further can take either under 0.9 again.
The values per layer of section 2 do not enter the estimate (EST-0324 on
L35) and were not fitted again.

L50, the layout of release 2.0, has the local clock gates and the 2655 x
2195 um outline, 12% less area with the same set-up. Its medians (10th and
90th percentiles) are met1 0.918 (0.707, 1.175), met2 0.930 (0.738, 1.130),
met3 0.907 (0.669, 1.129) and met4 0.945 (0.751, 1.105), so every layer
stays within 10% and met3 keeps the least room (``make wire_correlation``
on the clean checkout of release 2.0). Its stage margins hold too: no
endpoint that met its margin fails sign-off, and none of the 200 worst
after global route lies more than 0.25 ns from its sign-off slack (largest
0.212 ns, ``make stage_correlation``).

Stage margins
=============

Each stage keeps a setup margin in hand for the stages after it. The margin
at global route covers the part of a worst path's wire delay that the
estimate can miss. It is the capacitance misfit at the 90th percentile
(0.145, fit on L21) times the wire delay of a worst path. That delay was
measured on L21 as the setup slack that the extracted wires take from each
of the 200 worst endpoints, found by timing the same endpoints again with
every wire, clock wires included, at no resistance or capacitance. It is 0.97 ns at the median, 1.33 ns at the 90th
percentile and 1.68 ns at most, against the 2.5 ns allowance used before.
The increments for the clock tree and placement are allowances that no run
has yet measured.

The following table gives the margins of the set-up.

=============  ===========  ===========  ==========================================
Stage          Earlier      Now          Source
=============  ===========  ===========  ==========================================
global route   0.25 ns      0.20 ns      0.145 x 1.33 ns, layout run L21
clock tree     0.30 ns      0.25 ns      global route + 0.05 ns allowance
placement      0.40 ns      0.35 ns      clock tree + 0.10 ns allowance
floorplan      0.50 ns      0.45 ns      placement + 0.10 ns allowance
synthesis      0.60 ns      0.55 ns      floorplan + 0.10 ns allowance
hold, every    0.10 ns      0.10 ns      unchanged
=============  ===========  ===========  ==========================================

Stage correlation
=================

``make stage_correlation`` times every endpoint at placement, after the
clock tree and after global route, each on its own estimate, and at sign-off
on a fresh extraction of the final DEF. No endpoint that meets a stage's
margin may fail sign-off, and the 200 worst endpoints after global route
must lie within 0.25 ns of their sign-off slack.

The following table gives the results on L21 (earlier set-up), on L22 (the
fit and the new margins) and on L23 (with the layer range). The check times
every stage in the router, the sign-off reference included; since run
record R15 the reference times each input of a gate on its own, as
sign-off's timer does, which moved no figure of L29. L34 is the layout of
release 1.3 (run record R16). L37, L39, L40 and L41 keep each long net's
layers (section 3.4); L39 adds the second repair on the final global
routes, L40 the clock tree's buffer distance and met3's share of run
record R18, and L41 the wider met5 straps of run record R19.

======================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                                  L21             L22             L23             L25             L26             L29             L34             L37             L39             L40             L41
======================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============
endpoints meeting a margin, failing     0               0               0               0               0               0               0               0               0               0               0
200 worst, global route minus sign-off  -0.213 ns mean  -0.449 ns mean  -0.409 ns mean  -0.008 ns mean  -0.006 ns mean  -0.002 ns mean  -0.001 ns mean  +0.021 ns mean  -0.002 ns mean  +0.003 ns mean  -0.009 ns mean
200 worst beyond 0.25 ns                65              154             158             2               5               0               0               3               0               0               0
largest difference                      -0.775 ns       -1.588 ns       -1.243 ns       +0.268 ns       -0.625 ns       +0.214 ns       +0.226 ns       +0.426 ns       -0.183 ns       +0.133 ns       -0.209 ns
======================================  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============  ==============

L25 and L26 estimate from the extraction rules, and L26 also gives the
clock nets met3 to met4 in global routing, which it did not hold to. L28
and L29 hold every clock net over 150 um to met3 and met4 by the router's
net layer range, and L29 adds the ECO stage's slew repair to L28.

No endpoint escapes its margin, but global route reads further below
sign-off with the fit, since the fitted resistance of met3 and met4 is 1.4
and 2.0 times the earlier values. The endpoint
``u_timing_nco.phi[10]$_DFFE_PP0P_/D`` of L22 was followed on its path
from ``u_timing_nco.phi[27]``. The slack rises from 0.111 ns after global
route to 1.487 ns in the final extraction. The data path is 1.574 ns faster,
and 0.84 ns of that lies on net ``net52494`` and the gate it drives, whose
global route detours over 2,022 um (0.530 pF) where the detailed route takes
426 um (0.105 pF). The clock arrives 0.293 ns earlier at launch and 0.480 ns
earlier at capture. The ECO stage changed no cell on L22, and the detailed
route added 2 repeaters, so repair after global route does not explain it.
The SRAM derate was not examined.

The endpoint ``g_finger[10].u_finger.g_tap[2].g_antenna[0].low_real[8]``
of L22, typical of the fingers and the tracker that make up 123 of the 200
worst, reads 0.234 ns after global route and 1.070 ns at sign-off, on the
same cells. Its launch clock arrives 0.718 ns later on the global routes,
its capture clock 0.469 ns later, and its data path takes 0.606 ns longer.
Every clock net and most data nets of the path carry 20% to 50% more load on
the global routes (``clkbuf_3_1_0`` of the resampler branch 0.279 against
0.187 pF). Over all clock nets the estimate reads 1.26 times the extracted
delay on met3 and 1.37 on met4, against 1.08 and 1.25 for signal nets, so
the clock tree is estimated slower still. The estimate takes one value per
layer for every net, and the clock nets, which have fewer neighbours, carry
less capacitance per um than the signal nets on which the fit is made. With
the extraction rules (L25) the mean difference falls to -0.008 ns and two
endpoints remain beyond 0.25 ns, by 18 and 9 ps. Both are launched from one
branch of finger 2's gated clock, whose net ``clknet_3_1_0__000774_`` is
globally routed on met1 and met2 (566 of 745 um) and detail-routed on met3
and met4 (576 of 704 um), with 0.104 pF estimated and 0.163 pF extracted.

Layout run L28 keeps every clock net whose pins span more than 150 um (789
nets) to met3 and met4 from global route on, as the long late signal nets
have been since L23. The global route of ``clknet_3_1_0__000774_`` then
lies on met3 and met4 but for its pin accesses, no endpoint remains beyond
0.25 ns (mean -0.003 ns, largest +0.214 ns), and the target passes on L28
and on L29, the release layout (run record R14).

On L37 three endpoints of finger 3 lay beyond 0.25 ns, by up to +0.426 ns.
The full global route after the layer assignment lengthened net
``net26482``, which the repair before it had timed on its earlier route,
and the ECO stage found it over its slew limit, buffered it twice and
downsized its driver, which took 0.42 ns from the path. L39 repairs slew,
load, setup and hold once more on the final global routes. Its ECO stage
found 6 slew violations in place of 37, and the target passes with a mean
of -0.002 ns and a largest difference of -0.183 ns (run record R17).

Layouts
=======

The following table lists the layouts of this record. L19b, L21 and the
first build of L22 ran ``make final THREADS=4``; L22 at 8 threads gave the
same final DEF, and L23 ran at 8 threads.

=======  ==========================================  ===================================
Run      Source                                      Final setup / hold, func slow (ns)
=======  ==========================================  ===================================
L19b     commit 4e7598c, outline 2760 x 2300 um      +0.417 / +0.477
L21      commit ea0476f, outline 2710 x 2240 um      +0.514 / +0.468
L22      L21 with the fit and the new margins        +0.414 / +0.488
L23      L22 with the layer range for late nets      +0.377 / +0.502
L25      L24 with estimates from the rules           +0.137 / +0.486
L26      L25 with clock layers in global routing     +0.082 / +0.493
L28      L27, long clock nets on met3 and met4       +0.298 / +0.496
L29      L28 with the ECO slew limit of 0.44 ns      +0.298 / +0.496
L30      L29, every net over 100 um on met3-met4     stopped in detailed routing
L34      L29 with the slew limits of R16             +0.176 / +0.491
L35      L34, one layer each way for long nets       +0.171 / +0.510
L37      L35, 30% of met3 left out in global route   +0.172 / +0.512
L39      L37, repair on the final global routes      +0.399 / +0.509
L40      L39, tree buffer distance, met3 share 0.40  +0.461 / +0.486
L41      L40 with met5 straps 4.8 um wide            +0.231 / +0.493
=======  ==========================================  ===================================
