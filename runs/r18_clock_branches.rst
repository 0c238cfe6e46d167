.. ===========================================================================
.. r18_clock_branches.rst  Clock branch slew and met3's share of tracks
.. ===========================================================================

R18 Clock branch slew and met3's share of tracks
################################################

.. sectnum::

Starting point
==============

Release 1.4 (layout run L39) passes every sign-off check but the mutant
bar, with two figures close to their limits (run record R17): the inputs of
finger 4's gated branch buffers ``clkbuf_4_4__f__000776_`` to
``clkbuf_4_7__f__000776_`` see 0.473 ns of slew on sign-off's slow
extraction against the SDC's 0.5 ns, and met3's estimated over extracted
wire delay reads 0.905 against the target's 0.9.

Clock slew
==========

The worst input slew of a clock tree cell (buffers, inverters and clock
gates of the tree), timed in the router at the slow corner, rises from
stage to stage on L39:

==============================  =======  ===========================
Timing                          Slew ns  Pin
==============================  =======  ===========================
clock tree, placement estimate  0.381    ``clkbuf_leaf_61_clk/A``
global route estimate           0.407    ``clkbuf_4_7__f__000776_/A``
flow's extraction, final        0.436    ``clkbuf_4_7__f__000776_/A``
sign-off's extraction           0.473    ``clkbuf_4_7__f__000776_/A``
==============================  =======  ===========================

The four buffers hang on one net, ``clknet_3_1_0__000776_``, driven by a
clkbuf_16, with 1,477 um of global route to buffers that stand between
x = 780 and x = 1,781 um. Several branch nets of the gated trees are as
long (``clknet_3_1_0__000784_`` 1,442 um, ``clknet_12_23_0_clk`` 1,380
um). The tree builder aims the leaves at 182.4 ps at the registers
(LPN-0154) and builds the branch nets to about 0.38 ns on the placement
estimate; their slew then grows with the routed wire.

The following trials were built from L39's placement in a separate work
tree, each stage script called directly, with the clock tree stage at 8
threads and the later stages at 7.

=====  ==========================================  =======  ==============  =========  =======================
Run    Clock tree                                  Buffers  Insertion ns    Slew ns    Outcome
=====  ==========================================  =======  ==============  =========  =======================
L39    as released                                 2,573    4.454 - 4.825   0.381 cts  released
L40a   set_max_transition -clock_path 0.42         1,307    not read        0.392 cts  leaves eased to 323 ps
L40b   -distance_between_buffers 400               2,814    6.082 - 6.312   0.360 cts  1.5 ns more insertion
L40d   -max_slew 0.16                              2,452    4.283 - 4.613   0.326 cts  final setup +0.082
L40c   -distance_between_buffers 700               2,696    4.705 - 4.986   0.404 ext  met3 0.895
L40h   -distance_between_buffers 1000              2,411    4.567 - 4.901   0.464 ext  final setup +0.619
=====  ==========================================  =======  ==============  =========  =======================

Slews marked cts are on the placement estimate after the tree, those marked
ext on the flow's extraction of the final layout. A clock-path limit moves
only the leaves' aim, and the branch nets kept 0.392 ns. A tighter aim at the
registers (L40d) sharpened the branches too, but the repair after the tree
reached +0.111 ns against +0.370 and the final setup fell to +0.082 ns. A
bound of 400 um on the way between two cells of the tree made it deep.
At 700 um the tree had 123 more buffers, 0.25 ns more insertion delay and
281 ps of skew in place of 371, and the worst clock slew on the flow's
extraction fell from 0.436 to 0.404 ns; at 1,000 um the long branches
stayed and the slew rose to 0.464 ns.

Met3's share
============

Every tree moved the wire correlation. With 700 um (L40c) met3 read 0.895
and failed the target at the 0.30 share of met3's tracks that global
routing leaves free. The share was tried again at 0.40 and 0.50 on both
trees:

=====  ========  =====  =====  =====  =====  =========  ==================
Run    Tree      met3   met1   met2   met3   met4       Final setup / hold
       distance  share  ratio  ratio  ratio  ratio      ns
=====  ========  =====  =====  =====  =====  =========  ==================
L39    none      0.30   0.919  0.947  0.905  0.946      +0.399 / +0.111
L40c   700 um    0.30   0.908  0.939  0.895  0.945      +0.364 / +0.111
L40e   none      0.40   0.914  0.948  0.925  0.953      +0.407 / +0.112
L40    700 um    0.40   0.908  0.937  0.905  0.951      +0.461 / +0.112
L40h   1000 um   0.40   0.907  0.940  0.912  0.949      +0.619 / +0.113
L40f   none      0.50   0.892  0.930  0.924  0.942      +0.292 / +0.114
L40g   700 um    0.50   0.898  0.934  0.921  0.957      +0.187 / +0.111
=====  ========  =====  =====  =====  =====  =========  ==================

Ratios are medians of ``make wire_correlation`` on each final layout; hold
is at the fast corner. From 0.30 to 0.40 met3 rose by one to two points on
either tree. At 0.50 the horizontal wire moved on to met1, which failed at
0.892 and 0.898, and setup fell. The estimate does not see a layer's density,
so the two horizontal layers share its error, and 0.40 is the share at which
neither falls under 0.9. Every trial routed with no marker.

L40e kept the most room on met3 but failed the stage correlation target by
one endpoint: ``u_timing_nco.phi[1]$_DFFE_PP0P_/D`` read 0.649 ns after
global route and 0.903 ns on the final extraction, 0.254 ns apart. Its
capture clock arrives 0.141 ns later on the extraction, since the branch net
``clknet_12_24_0_clk`` carries 0.203 pF there against 0.160 pF on its global
route, and its data path is 0.110 ns faster. L40 and L40h pass the target
(largest differences +0.133 and -0.197 ns).

Change
======

The tree is built with ``-distance_between_buffers 700``
(``clock_buffer_distance`` in ``flow/lugo_rake/clock.tcl``), and global
routing leaves 40% of met3's tracks free (``flow/lugo_rake/route.tcl``).
L40h's better setup came with a worse clock slew, which is the figure that
this record set out to lower, so 700 um was kept. Layout run L40 on the
main checkout (``make final layout_images THREADS=8``, 5 minutes from the
placement) gave the same final DEF as the trial.

L40 against L39
===============

The following table gives the flow's figures of both layouts.

====================================  =============================  =============================
Figure                                L39                            L40
====================================  =============================  =============================
clock tree buffers                    2,573                          2,696
clk insertion delay at the tree, ns   4.454 - 4.825                  4.705 - 4.986
setup after global route, ns          +0.522                         +0.505
ECO stage: slew violations, cells     6, 22                          28, 51
final setup, slow corner, ns          +0.399                         +0.461
final hold, fast corner, ns           +0.111                         +0.112
detailed route markers                0                              0
worst clock slew, flow's extraction   0.436 ns                       0.398 ns
wire ratio met1 / met2 / met3 / met4  0.919 / 0.947 / 0.905 / 0.946  0.908 / 0.937 / 0.905 / 0.951
stage correlation, largest of 200     -0.183 ns                      +0.133 ns
====================================  =============================  =============================

The worst clock slew of L40 lies on the root branch, at
``clkbuf_2_1_0_clk/A``, no longer on a gated branch. The ECO stage found
28 data nets over its slew limit of 0.42 ns on the extraction, against 6 on
L39, and repaired them in one round with 51 cells added, resized or moved;
setup before and after it was +0.465 ns.

Sign-off of L40
===============

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean clone of
commit f03f01a with an empty build folder in 39 minutes. It rebuilt L40's
final DEF byte for byte and ended:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1092 s
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The following table gives its figures against those of L39's sign-off run
(commit 1c9351a). The clock slew was read in the router on sign-off's
slow-corner extraction (``parasitics/ss_100C_1v60.spef``), each gate input
on its own; the clk arrivals are the sink rows of sign-off's slow func
timing, and the IR drop its worst node on either rail.

==================================  ==============  ==============
Figure                              L39             L40
==================================  ==============  ==============
setup slack, func, ns               +0.542          +0.531
hold slack, ns                      +0.100          +0.102
shift setup slack, ns               +4.962          +4.911
worst clock slew, ns (limit 0.5)    0.473           0.420
worst SRAM address pin slew, ns     0.363           0.384
clk arrival at the registers, ns    4.957 mean      5.273 mean
clk arrival spread, ns              0.695           0.576
power, mW                           281.65          280.61
static IR drop, worst rail          0.675%          0.659%
==================================  ==============  ==============

The worst clock slew now lies at ``clkbuf_2_1_0_clk/A`` on the root of the
clk tree, and the gated branches of finger 4 no longer lead the list.

The own checks (``make checks THREADS=4``, 15 minutes) all passed on L40:
wire correlation met1 0.908, met2 0.937, met3 0.905, met4 0.951; stage
correlation with 0 of the 200 worst beyond 0.25 ns (mean +0.003 ns,
largest +0.133 ns); DRX idle power 13.927 mW against 160.392 mW at full
load (8.7%). The views (``make views_arcs views_top THREADS=4``, 12
minutes) lie within 5.5, 6.0 and 2.0 ps of flat timing at the slow, typical
and fast corners, and the trial top reads setup +0.575, +2.680 and +3.556
ns and hold +0.660, +0.300 and +0.169 ns.

Release 1.5
===========

A clone of the release commit b72d31a, on the build folder of the sign-off
run above (final DEF equal to L40's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` (32 minutes). It compared the lock and the
record and failed on the mutant bar alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  electrical   19 of 19 items passed, 328 s
   PASS  slack        48 of 48 items passed, 331 s
   FAIL  mutants      1 of 2 items passed, 1075 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1865 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from an empty clone of b72d31a, with an empty HOME and an empty
build folder, passed in 24 minutes. Release 1.5 is declared on commit
b72d31a, layout run L40. The block is not signed off: the mutant bar stays
open, with its best figure and cause in signoff/pending.

Failed or unchecked
===================

L40a and L40b were judged at the clock tree stage and not routed. The
trials' slews on sign-off's extraction were not read; L40's is in section
6. The trade between met1 and met3 rests on the seven layouts above, and
a layout that crowds the horizontal layers further can take either under
0.9 again.
