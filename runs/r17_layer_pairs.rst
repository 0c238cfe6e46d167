.. ===========================================================================
.. r17_layer_pairs.rst  One routing layer each way for long nets
.. ===========================================================================

R17 One routing layer each way for long nets
############################################

.. sectnum::

Starting point
==============

Release 1.3 (layout run L34) missed the wire correlation target on met1 and
met2. Run record R15 traced the miss to the detailed router, which keeps
each net within the gcells of its global route but moves runs between the
two layers of one direction, met1 and met3 or met2 and met4, whose
resistance per um differs sevenfold. Keeping every net over 100 um on met3
and met4 (L30) did not route, and routers without timing (L30b to L30e)
still swapped. On L34 the nets grouped by the layers of both routes read:

============  ============  ======  ============
Routed        Global        Nets    Median ratio
============  ============  ======  ============
met1          met1          1,028   0.940
met1          met3          798     0.404
met2          met4          607     0.418
met3          met1          534     1.803
met4          met2          592     2.046
============  ============  ======  ============

Split by the layers that the global routes used on each net, 1,537 of the
2,615 nets routed mainly on met1 had global routes on both met1 and met3
(median 0.709). A range from the lowest to the highest layer of a net's
global route would therefore leave most swaps open.

Change
======

After the repairs on the first global routes, every net whose global route
is longer than 80 um, and that is not already kept to met3 and met4, keeps
the horizontal layer (met1 or met3) and the vertical layer (met2 or met4)
that carry most of its global route, by the router's net layer range
(``flow/lib/global_route.tcl``, ``pair_min_length`` in
``flow/lugo_rake/route.tcl``). A net whose two layers would be met1 and
met4 takes met1-met2 or met3-met4, whichever carries more. The full global
route that follows already existed. With one layer in each direction the
detailed router has no second layer to move a run to. Unlike L30e, which
gave each net the pair met1-met2 or met3-met4 and so moved the met2 runs of
met2-met3 nets to met4, the range follows the net's own layers.

.. code-block:: text

   one layer each way: 10133 nets over 80 um on met1-met2      (L35)
   one layer each way: 9502 nets over 80 um on met2-met3
   one layer each way: 6304 nets over 80 um on met3-met4

Layout run L35 made this change alone. Detailed routing started from
37,463 markers (L34 12,275) and closed with none, and the final setup was
+0.171 ns. Met1, met2 and met4 came within 10%, but met3 fell from 0.962
to 0.867:

.. code-block:: text

   met1     3150    0.924    0.735    1.167      0.317   PASS
   met2     4322    0.945    0.770    1.145      0.294   PASS
   met3     5607    0.867    0.615    1.083      0.398   FAIL
   met4     3943    0.937    0.750    1.095      0.256   PASS

Met3 coupling
=============

The detailed router had moved about 220 mm of the global routes' met3
wire down to met1 on L34. With the layers kept, met3 carried 1,567 mm of
routed wire against 1,346 mm, and the extracted capacitance of met3 nets
rose from 0.219 to 0.237 fF/um at the median, while the estimate, which
foretells extraction from the kit's rules, stayed at 0.221. A probe on L35
showed that the estimate ignores the values per layer of ``set_rc.tcl``
once the rules are read (EST-0324), so a new fit could not take this up.
The nets also had more via2 and via3 jogs on met3, since a crowded met3 run
can change track only through met2 or met4.

Global routing therefore leaves met3 a share of its tracks, so that its
density comes back towards what the detailed router had chosen. The share
was set from two runs, L36 at 0.15 and L37 at 0.30. The other layers keep
none, as before.

=======================================  ==========  ==========  ==========  ==========
Figure                                   L34         L35         L36         L37
=======================================  ==========  ==========  ==========  ==========
met3 share kept from global routing      0           0           0.15        0.30
routed met1 / met3 (mm)                  1650 / 1346 1412 / 1567 1435 / 1542 1483 / 1501
met3 nets, extracted fF/um (median)      0.219       0.237       0.231       0.231
median ratio met1                        0.756       0.924       0.921       0.919
median ratio met2                        0.860       0.945       0.945       0.943
median ratio met3                        0.962       0.867       0.889       0.904
median ratio met4                        1.012       0.937       0.944       0.945
router markers, first iteration          12,275      37,463      36,721      35,073
final setup / fast hold (ns)             +0.176 /    +0.171 /    +0.372 /    +0.172 /
                                         +0.105      +0.112      +0.114      +0.110
=======================================  ==========  ==========  ==========  ==========

L37 passes the wire target on every layer. Global routing at 0.30 closed
with 172 tracks over the reduced met3 capacity, on gcell edges that all
still had real tracks (``0 edges short of tracks``), and detailed routing
closed with no marker.

Stage correlation
=================

On L37 the stage correlation failed: three of the 200 worst endpoints after
global route lay beyond 0.25 ns of their sign-off slack, the largest by
+0.426 ns at ``g_finger[3].u_finger.g_tap[2].g_antenna[1].low_real[8]``.
Its path runs through net ``net26482`` (283 um of global route, met3 and
met4), whose driver, an inv_6, had 0.375 ns of slew on the final global
routes, over the stage's target of 0.35 ns. The first repair had timed the
net on its earlier route, and the full route after the layer assignment
lengthened it. The ECO stage then found it over its 0.42 ns limit, put two
buffers (buf_8 and buf_4) into it and downsized the driver to an inv_2,
which took 0.42 ns from the path:

.. code-block:: text

   eco before setup   0.334 ns  hold   0.105 ns  slew 37  capacitance 0
   eco round 1 setup   0.211 ns  hold   0.105 ns  slew 0  capacitance 0

Layout run L38 took the layer assignment from the first global routes,
routed again and repaired on those routes before the last full route. Its
last full route lengthened other nets instead (the inv_8 ``rebuffer5671``
of finger 3 drove 0.367 pF at 0.843 ns of slew), and setup fell to -0.096
ns on the global routes, with 55 slew violations and 1,055 changed cells in
the ECO stage and +0.066 ns final. It was not kept.

Layout run L39 keeps L37's order and repairs slew, load, setup and hold
once more on the final global routes, inside an incremental route. The ECO
stage then found 6 slew violations and changed 22 cells:

.. code-block:: text

   scene func_slow    setup    0.424  hold    0.517      (final global routes, before the new repair)
   scene func_slow    setup    0.522  hold    0.517      (after it and the antenna repair)
   eco before setup   0.423 ns  hold   0.106 ns  slew 6  capacitance 0
   eco round 1 setup   0.425 ns  hold   0.106 ns  slew 0  capacitance 0
   wire_correlation: PASS
   global_route  200 worst: stage minus sign-off slack mean -0.002 ns, largest -0.183 at u_phase_writer.g_phase[2].buffer_word[1][12]$_DFFE_PP0P_/RESET_B; 0 beyond 0.25  PASS

Results
=======

The following table compares the release layout L34 with L37 and L39. All
three ran ``make final THREADS=8`` on the main checkout; the wire and stage
figures come from ``make wire_correlation`` and ``make stage_correlation``
on each.

=======================================  ==============  ==============  ==============
Figure                                   L34             L37             L39
=======================================  ==============  ==============  ==============
median ratio met1 (10%, 90%)             0.756 (0.331,   0.919 (0.732,   0.919 (0.732,
                                         1.187)          1.176)          1.169)
median ratio met2                        0.860 (0.405,   0.943 (0.774,   0.947 (0.774,
                                         1.179)          1.152)          1.150)
median ratio met3                        0.962 (0.569,   0.904 (0.672,   0.905 (0.675,
                                         1.786)          1.132)          1.130)
median ratio met4                        1.012 (0.639,   0.945 (0.764,   0.946 (0.757,
                                         2.199)          1.103)          1.108)
nets routed on met1 from met3 global     798             none            none
setup on the final global routes, ns     +0.310          +0.424          +0.522
ECO stage: slew violations, cells        29, 104         37, 75          6, 22
final setup / fast hold, ns              +0.176 / +0.105 +0.172 / +0.110 +0.399 / +0.111
200 worst beyond 0.25 ns                 0               3               0
router markers, first / last iteration   12,275 / 0      35,073 / 0      34,421 / 0
=======================================  ==============  ==============  ==============

The swaps are gone: on L39 every group of 200 nets or more keeps its layer
(met1 3,165 nets, met2 4,015, met3 5,030, met4 3,773), besides 390 met1
nets whose global route ran mainly on met2 and 237 the other way, which are
runs of both directions of one pair. The spread of the ratios narrowed with
it, from 0.33 to 2.20 to 0.67 to 1.17 between the 10th and 90th
percentiles. Met3 keeps the least room, at 0.905, and met1 at 0.919.

Sign-off
========

A clean clone of commit 1c9351a, whose build folder began empty, ran ``make
signoff THREADS=8 SIGNOFF_OPTIONS=--record`` in 36 minutes. It built L39
again and ended SIGNOFF OPEN on the mutant bar alone, as on L34:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 811 s
   OPEN  mutants      1 of 2 items passed, 998 s
   PASS  lvs          10 of 10 items passed, 1293 s
   PASS  drc          3 of 3 items passed, 1818 s
   figures: ... power_mw=281.65 period_ns=9.433 setup_slack_ns=0.54177 hold_slack_ns=0.09966 ...
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The following table compares the sign-off figures of the two layouts, both
from clean-checkout record runs. The clock figures are the clk arrivals at
the registers in sign-off's slow-corner timing.

================================  ==============  ==============
Figure                            L34 (970a58d)   L39 (1c9351a)
================================  ==============  ==============
setup, func, ss_100C_1v60         +0.245 ns       +0.542 ns
hold, worst corner                +0.090 ns       +0.100 ns
power                             281.31 mW       281.65 mW
static IR drop, worst rail        0.673%          0.675%
clk arrival mean / spread         4.975 / 0.660   4.957 / 0.695
worst SRAM address pin slew       0.386 ns        0.363 ns
wire length                       5.804 m         5.844 m
================================  ==============  ==============

The own checks on L39 (``make checks THREADS=4``, 14 minutes) all pass, and
``make views_arcs views_top THREADS=4`` gave models within 5.2, 3.0 and 2.4
ps of flat timing at the slow, typical and fast corners and a trial top at
+0.603 / +0.655 ns (slow), +2.692 / +0.295 ns (typical) and +3.552 / +0.166
ns (fast) of setup and hold. The typical view's minimum period of clk now
rests on an SRAM path, as the fast view's did.

Release 1.4
===========

A clone of the release commit a358349, on the build folder of the sign-off
run above (final DEF equal to L39's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` (36 minutes). It compared the lock and the
record and failed on the mutant bar alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  electrical   19 of 19 items passed, 298 s
   PASS  slack        48 of 48 items passed, 301 s
   FAIL  mutants      1 of 2 items passed, 954 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2110 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from an empty clone of a358349, with an empty HOME and an empty
build folder, passed in 24 minutes. Release 1.4 is declared on commit
a358349, layout run L39. The block is not signed off: the mutant bar stays
open, with its best figure and cause in signoff/pending.

Failed or unchecked
===================

L35 to L38 were not signed off (the record run of L37 was stopped when the
stage correlation failed), and the wire and stage checks were not
run on L36 and L38. The met3 share of 0.30 was chosen from two points; a
share between 0.30 and the point where global routing overflows on real
tracks was not tried. The estimate foretells extraction from the kit's rules
and does not see the density of a layer; the met3 ratio of 0.905 depends on
the share, and a floorplan that crowds met3 further can take it under 0.9
again. The fitted values per layer in the technology set-up (fit of L21)
were left as they are, since the estimate does not use them.

L39 was timed in the router on sign-off's slow-corner extraction, each gate
input on its own. The clock buffers of finger 4's gated branch
(``clkbuf_4_4__f__000776_`` to ``clkbuf_4_7__f__000776_``) see up to 0.473
ns of slew at their inputs against the 0.5 ns limit, as on L34 (0.472 ns).
The ECO stage does not repair clock nets, and a limit for the clock tree
stage was not tried.
