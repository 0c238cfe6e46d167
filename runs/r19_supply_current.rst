.. ===========================================================================
.. r19_supply_current.rst  Supply current density and wider met5 straps
.. ===========================================================================

R19 Supply current density and wider met5 straps
################################################

.. sectnum::

Starting point
==============

Release 1.5 (layout run L40) passes every sign-off check but the mutant
bar. Sign-off's IR check judges the static drop only. It writes the
current of every supply segment to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` and leaves current density to the project, and no
own check read those files.

The machine was replaced before this run. ``make signoff THREADS=8`` on
commit 0fbf93b, from an empty build folder, rebuilt L40's final DEF byte for
byte (MD5 9e90636b) and ended as before:

.. code-block:: text

   SIGNOFF OPEN lugo_rake (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Check
=====

``make current_density`` (part of ``make checks``) judges every segment of
the two files against the average DC limits of the kit's technology LEF
(``DCCURRENTDENSITY AVERAGE``, given for a junction at 90 C): a wire in mA
per um of the width of the supply shape that carries it, a via in mA per
cut of the via array at its node. ``scripts/supply_shapes.tcl`` lists the
supply wires, the vias with their cut counts and the SRAMs' supply pins
from the final database, and ``scripts/current_density.py`` matches each
segment to them. The solver ties a via to the nearest node of each of its
wires, so a via is looked up at either end of its segment or where the two
wires' lines cross. Sign-off's DEF must equal the final DEF, so that its
currents belong to the layout judged.

A check that cannot judge fails. Each of these inputs was seen to fail it:
a changed header, a short line, a missing file, a file with no segment, a
layout whose met1 rails were taken out of the shape list, and L40 itself.

Finding on L40
==============

The check failed on L40, on 16 via4 arrays:

.. code-block:: text

   VDD: 205070 segments
     via4  worst  155.4% of 2.49  3.869 mA, 3.869 mA per cut of 1, at (2670.19, 720.80)  over: 8
   VSS: 207229 segments
     via4  worst  134.9% of 2.49  3.360 mA, 3.360 mA per cut of 1, at (2673.59, 1523.20)  over: 8
   current_density: FAIL over the limit: VDD via4 8, VSS via4 8

Every array over the limit lies where a met5 strap crosses an SRAM's met4
supply ring, on the ring's side next to the nearer supply pins, at the
crossing level with the macro's centre. The solver draws each SRAM's
current (8 mW, 4.4 mA) at one node at the macro's centre, tied to its
ring, so that crossing carries most of it. The ring is 1.74 um wide and the
strap 1.6 um, which leaves room for one 0.8 um via4 cut. Off the rings the
worst via4 carried 0.67 mA. An SRAM draws its current along the whole
ring, so the solver's figure is pessimistic, but the grid is judged on the
sign-off's own model. Every other layer stayed under half its limit (met4
48.7%, met5 24.8%, met1 7.4%, the lower vias under 7%).

Change
======

The met5 straps are 4.8 um wide (``top_strap_width`` in
``flow/lugo_rake/floorplan.tcl``), on the same 27.2 um pitch and centre
lines, so every met4 to met5 crossing takes three cuts: with 0.31 um of
met5 enclosure each side, 4.8 um holds three 0.8 um cuts at the 1.6 um
pitch, and 3.2 um would hold two. The supply pins widen with the straps,
and the trial top's straps follow them (``flow/lib/views_top.tcl``).

The placer and the global router see the via arrays' met4 pads, so the
placement of layout run L41 differs from L40's, and L41 is a new layout
of L40's set-up. It ran on a separate work tree from the floorplan on
(``make final layout_images THREADS=8``), and the clean clone of the
sign-off run below built the same final DEF (MD5 a765b4da).

L41 against L40
===============

The following table gives the flow's figures of both layouts.

====================================  =============================  =============================
Figure                                L40                            L41
====================================  =============================  =============================
clock tree buffers, clk + sample_clk  2,696 + 59                     2,076 + 55
clk latency and skew at the tree, ns  4.705 - 4.986, 0.281           4.620 - 4.980, 0.359
setup after global route, ns          +0.505                         +0.288
ECO stage: slew violations, cells     28, 51                         19, 31
final setup, slow corner, ns          +0.461                         +0.231
final hold, fast corner, ns           +0.112                         +0.105
detailed route markers                0                              0
placed utilization                    57.2%                          57.2%
wire ratio met1 / met2 / met3 / met4  0.908 / 0.937 / 0.905 / 0.951  0.919 / 0.946 / 0.925 / 0.971
stage correlation, largest of 200     +0.133 ns                      -0.209 ns
====================================  =============================  =============================

The ECO stage left four clock pins at its own guard of 0.44 ns on the
flow's extraction (``clkbuf_3_0_0__000787_/A`` to ``clkbuf_3_3_0__000787_/A``,
one branch net of a gated tree), which it does not repair. Every wire ratio
has more room than on L40, met3 and met1 by one to two points.

Current density of L41:

.. code-block:: text

   VDD: 205213 segments
     met4  worst   37.5% of 6.8  4.436 mA, 2.549 mA/um on 1.74 um, at (39.67, 1509.60)  over: 0
     via4  worst   67.9% of 2.49  5.070 mA, 1.690 mA per cut of 3, at (39.67, 720.80)  over: 0
     met5  worst   10.8% of 10.17  5.288 mA, 1.102 mA/um on 4.80 um, at (2.00, 720.80)  over: 0
   VSS: 207431 segments
     via4  worst   50.1% of 2.49  3.746 mA, 1.249 mA per cut of 3, at (36.27, 1523.20)  over: 0
   current_density: PASS

The wider straps have less resistance, so the worst array takes more of
its SRAM's current (5.07 against 3.87 mA); with two cuts it would have
carried about 2.5 mA a cut, at the limit.

Sign-off of L41
===============

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean clone of
commit e2d34b6 with an empty build folder in 55 minutes, beside the own checks and views of the work tree. It built the
same final DEF as the work tree (MD5 a765b4da) and ended:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1473 s
   PASS  drc          3 of 3 items passed, 2835 s
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The following table gives its figures against those of L40's sign-off run
(commit f03f01a); L40's current density is that of the rebuild on commit
0fbf93b (section 3). The clock slew was read in the router on sign-off's
slow-corner extraction (``parasitics/ss_100C_1v60.spef``), each gate input
on its own; the clk arrivals are the sink rows of sign-off's slow func
timing, and the IR drop its worst node on either rail.

==================================  ==============  ==============
Figure                              L40             L41
==================================  ==============  ==============
setup slack, func, ns               +0.531          +0.415
hold slack, ns                      +0.102          +0.100
shift setup slack, ns               +4.911          +5.107
worst clock slew, ns (limit 0.5)    0.420           0.464
worst SRAM address pin slew, ns     0.384           0.399
clk arrival at the registers, ns    5.273 mean      5.228 mean
clk arrival spread, ns              0.576           0.634
power, mW                           280.61          277.75
static IR drop, worst rail          0.659%          0.295%
supply current, worst via4 a cut    155%            68%
==================================  ==============  ==============

The own checks (``make checks THREADS=4``) all passed on L41: wire
correlation met1 0.919, met2 0.946, met3 0.925, met4 0.971; stage
correlation with 0 of the 200 worst beyond 0.25 ns (mean -0.009 ns,
largest -0.209 ns); DRX idle power 13.953 mW against 157.401 mW at full
load (8.9%); current density 67.9% of the via4 limit at worst. The views
(``make views_arcs views_top THREADS=4``) lie within 5.7, 5.7 and 2.0 ps
of flat timing at the slow, typical and fast corners, and the trial top
reads setup +0.594, +2.741 and +3.557 ns and hold +0.613, +0.275 and
+0.155 ns, with the top's met5 straps widened to the block's pins.

Release 1.6
===========

A clone of the release commit 70bd427, on the build folder of the sign-off
run above (final DEF equal to L41's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` (38 minutes, beside the CI run below). It
compared the lock and the record and failed on the mutant bar alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        48 of 48 items passed, 376 s
   FAIL  mutants      1 of 2 items passed, 1191 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2272 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from an empty clone of 70bd427, with an empty HOME and an empty
build folder, passed in 29 minutes. Release 1.6 is declared on commit
70bd427, layout run L41. The block is not signed off: the mutant bar stays
open, with its best figure and cause in signoff/pending.

Failed or unchecked
===================

The worst clock slew on sign-off's extraction rose from 0.420 to 0.464 ns
(limit 0.5 ns), on the gated branch net named above
(``clknet_2_0_0__000787_``). On the flow's slow extraction of L41 that pin
reads 0.444 ns, and 0.431 ns with every met5 strap and via4 taken out of
the database (the net's capacitance 0.280 against 0.271 pF), so the wider
met5 accounts for at most 13 ps and the new tree for the rest. Current density is judged at the sign-off's
workload power on the typical corner and with the solver's model of the
SRAMs, against the kit's average limits; peak and RMS limits and the
signal wires' current were not judged.
