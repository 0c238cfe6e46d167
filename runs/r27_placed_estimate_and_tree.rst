.. ===========================================================================
.. r27_placed_estimate_and_tree.rst  Estimates on placed nets, tree slew aim
.. ===========================================================================

R27 Estimates on placed nets and the clock tree's slew aim
##########################################################

.. sectnum::

Regression
==========

Layout run L53c, the first whose stages estimated from the fitted values per
layer alone, lost three figures that layout run L52 (release 2.1, the kit's
extraction rules) had met: the mean clk arrival at ss_100C_1v60 rose from
5.178 to 5.406 ns (target 5.23 ns), the slow view's largest clk tree path
from 5.28 to 5.70 ns, and the placed utilization fell from 55.4% to 54.99%
(target 55%).

Cause
=====

Global route estimated L53c's routed nets within 3% of their extracted
capacitance (median 1.003), but placement and the tree stage estimate on
Steiner trees, and there the per-layer values fell short. The following
table gives the median ratio of estimated over extracted capacitance and
Elmore delay for the routed nets over 100 um, read from estimates made on
the routed databases as placement makes them. Tree nets are those priced by
``set_wire_rc -signal``, trunks the clock nets above the leaves, which the
router prices by the per-layer values. L53c's figures are those of ``make
wire_correlation``. L52's were read by a one-off script on L52's routed
database with the previous set-up (the kit's extraction rules), over every
net with at least 100 um of tree and with 2 fF on every load pin, so they
compare with L53c's only roughly.

===========================  ============  ============
Ratio                        L52, rules    L53c
===========================  ============  ============
tree nets, capacitance       0.947         0.743
tree nets, delay             0.781         0.669
trunks, capacitance          0.957         0.740
trunks, delay                1.080         1.165
===========================  ============  ============

A tree net took ``set_wire_rc -signal -layers {met2 met3}``, the mean of two
values fitted per um of global route. The Steiner tree is 6.6% shorter than
the routed wire (sum over the signal nets) and the global route longer
still, so the estimate read 0.171 fF per um of tree where extraction gives
0.229. Clock trunks took the per-layer values on their tree lengths in the
same way.

Placement repair therefore met lighter loads. The following lines are the
design repair of the two placement logs.

.. code-block:: text

   L52:  Found 2472 slew violations.  Found 292 capacitance violations.
         Inserted 2530 buffers in 2251 nets.     Design area 4495202 um^2
   L53c: Found 2053 slew violations.  Found 228 capacitance violations.
         Inserted 1854 buffers in 1736 nets.     Design area 4486906 um^2

The clock tree was built for lighter wires than routing gave it. Read
level by level with ``scripts/clock_tree_levels.tcl``, L53c's tree stage
estimated a mean register arrival of 5.311 ns and its extraction gave 5.624
ns (that script's timer, which reads about 0.2 ns above sign-off's). The
difference grew level by level through the upper tree, from 0.04 ns at the
trunk buffer to 0.33 ns at level 11, over the levels where clkbuf_16
cells drive 600 to 900 um of wire. On L52 the same figures were 5.250 and 5.370 ns.

Mend
====

How the router prices placed nets was read from estimates on L53c's routed
database at unit values. With ``set_wire_rc -signal`` at 1e-3 and then 2e-3
pF per um, a tree net's capacitance doubled and a clock trunk's did not, and
``set_wire_rc -clock`` changed neither. With one layer's capacitance doubled
at a time, a trunk's rose by 2% to 71% by the layers that it was expected on
and tree nets did not change. With the per-layer resistance doubled, a long
tree net's resistance rose and a short one's did not, and the reverse held
for ``set_wire_rc -signal -resistance``.

Placement and the tree stage now take ``set_rc_placement.tcl``, and the
checks that time a placed database take it too:

- a tree net takes 0.2277 fF per um of tree, fitted by least squares on the
  tree lengths of L53c's routed nets;
- the per-layer values, by which the trunks are priced, are scaled by 1.352
  on capacitance and 0.682 on resistance, the factors that bring L53c's
  trunks to their extracted total load and median delay;
- ``set_wire_rc -clock`` keeps the values of met3 and met4.

Global route keeps ``set_rc.tcl``, whose per-layer values stay the fit of
layout run L53a, and reads the slack by which long nets are held to met3
and met4 on the placement's estimate. ``make wire_correlation`` writes the
fit and judges the placement estimate's median capacitance, and ``make
rc_fit RC_FIT_OPTIONS=-steiner`` copies it into ``flow/tech/rc_fit.tcl``. The
trunk factors scale every per-layer value of these stages, so a long signal
net's wire delay, which the router prices by those values, reads about half
of extraction at placement; this is listed as a weakness.

Layouts
=======

Each layout below was built from synthesis, at 8 threads unless named, on
the set-up of the mend. Figures are from ``signoff run --only
slack,clocks,power,electrical`` on each final DEF and ``make utilization``.
A run at 4 threads gave the same placement and the same final DEF as one at
8 threads with the same inputs (L55b's placement and the 0.24 ns tree were
both built both ways), so the trials below compare like with like.

==========  ====================  ==========  ==========  ==========  ===========
Run         Tree stage            Buffers     Mean clk    Clock       Register
                                  of tree     arrival ss  network     clock slew
                                                                      at tt
==========  ====================  ==========  ==========  ==========  ===========
L53c        per-layer values      3,767       5.406 ns    26.69 mW    128.8 ps
L55a        trunk load x 1.352    3,642       5.478 ns    29.67 mW    126.5 ps
L55b        and resistance        4,833       5.354 ns    32.67 mW    104.6 ps
            x 0.682                                       (over)
L55         L55b, aim 0.22 ns     4,036       5.377 ns    31.67 mW    142.0 ps
L55e        L55b, aim 0.24 ns     3,203       5.057 ns    30.01 mW    158.4 ps
                                                                      (over)
L55d        L55b, aim 0.25 ns     3,507       5.403 ns    26.72 mW    155.5 ps
                                                                      (over)
L55c        L55b, aim 0.30 ns     2,851       5.239 ns    29.13 mW    184.1 ps
                                                                      (over)
==========  ====================  ==========  ==========  ==========  ===========

Every run of the mended set-up placed 57.9% of the free rows (L55b and its
tree trials share one placement). L55a's figures were read on its own
placement, and L55b ran at 4 threads. An aim of 0.20 ns was judged at the
tree stage alone: its mean arrival before repair read 5.988 ns against
5.693 ns with the builder's own aim, and it was not routed.

With the trunks priced at their real load and delay (L55b), the tree
builder kept its own slew aim, about 0.17 ns at the registers, by adding
levels: 4,833 buffers and up to 19 levels, against 3,767 and 15 on L53c,
and the clock network drew 32.67 mW, over release 2.0's 32.47 mW. A
looser aim trades buffers for slew, but sign-off holds register clock pins
to 150 ps at tt_025C_1v80, which aims over 0.22 ns broke, and the mean
arrival moved by up to 0.35 ns between neighbouring aims, with no trend.
The tree builder's choices, not the estimate, set the figure within that
range.

The aim of 0.24 ns (L55e) gave the earliest tree. An ECO that sizes up or splits
the leaf buffers of register clock pins over 0.22 ns at the slow corner
(``runs/patches/r27_register_clock_eco.patch``, on commit b9fd147 with
``clock_max_slew`` at 0.24) brought it within the typical-corner limit:

.. code-block:: text

   eco before setup 0.406 ns  hold 0.078 ns  slew 86  capacitance 0  register clock slew 1098
   eco round 1: 64 clock tree buffers and gates upsized
   eco round 1: 15 leaf buffers split
   eco round 2 setup 0.391 ns  hold 0.046 ns  slew 9  capacitance 0  register clock slew 30
   PASS  clocks  16 of 16 items passed   (register clock slew 145.7 ps at tt)
   mean clk arrival at ss 5.058 ns, clock network 30.19 mW, setup +0.528 ns, hold +0.048 ns

That layout met the mean arrival, but its estimate on the global routes
read met3 at 0.894 of extracted delay (signal nets 0.861), against 0.913 on
L55, so it lost the wire-delay target that L53c meets, and it was not kept.
L55 keeps the aim of 0.22 ns, which needs no ECO for the slew limit.

Results on L55
==============

Synthesis takes ``set_rc.tcl``'s signal values for its own wire estimate,
so it now makes 76,070 cells against 74,605 (sign-off's count). Global route holds 1,209 long
late nets to met3 and met4 against 491 on L53c, since the placement's
estimate now leaves more of them under 1.0 ns of slack. The following lines
are from ``make wire_correlation`` on L55.

.. code-block:: text

   met3    4297 nets  estimated/extracted delay: median 0.913, 10% 0.665, 90% 1.167,
           90% of |ratio-1| 0.372  PASS
   tree   11934 nets on the placement estimate: capacitance median 1.018  PASS; delay
           median 0.480, 10% 0.314, 90% 0.699
   trunk    899 nets on the placement estimate: capacitance median 1.026  PASS; delay
           median 1.215, 10% 0.685, 90% 1.500
   wire_correlation: PASS

The following table gives the three figures of the regression and the
targets around them, from the sign-off runs from clean checkouts of L52,
L53c and L55 and the own checks on each layout.

=================================  ============  ============  ============
Figure                             L52           L53c          L55
=================================  ============  ============  ============
Mean clk arrival at ss (5.23 ns)   5.178 ns      5.406 ns      5.377 ns
Slow view, clk max (5.19 ns)       5.28 ns       5.70 ns       5.54 ns
Placed utilization (55%)           55.4%         54.99%        57.9%
Setup / hold                       +0.465 /      +0.475 /      +0.346 /
                                   +0.085 ns     +0.087 ns     +0.059 ns
Clock network (32.47 mW)           26.48 mW      26.69 mW      31.67 mW
Block power (240 mW)               177.76 mW     178.82 mW     183.70 mW
Register clock skew                1.099 ns      1.007 ns      0.941 ns
Wire delay, worst layer            n/a           met3 0.905    met3 0.913
Clock balance at ss (0.3 ns)       0.389 ns      0.305 ns      0.389 ns
200 worst beyond 0.25 ns           2             9             14
DRX idle share (15%)               13.2%         12.4%         12.6%
=================================  ============  ============  ============

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean checkout of
commit b9fd147 rebuilt the final DEF of the trial build byte for byte (MD5
0696cbc0) and ended as follows. The mutant draw and its survivors are
release 2.1's.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 3411 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_chip_cycles=26.292 synth_cells=76070 ... power_mw=183.7 period_ns=9.433
            setup_slack_ns=0.346 hold_slack_ns=0.05859 ... standard_cell_power_mw=56.071
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not
            applicable: frozen, rebuilt, levels, faults, record

Static IR drop is 0.170% (3.06 mV), coverage 98.37% of lines and 96.83% of
branches, the clock network 31.67 mW and the standard cells 56.07 mW
(51.19 mW on L53c). ``make clock_insertion_delay`` on that run's report and
L55's views:

.. code-block:: text

   sign-off mean clk arrival at ss_100C_1v60: 5.377 ns, at most 5.23 ns  FAIL
   slow view's largest clk tree path: 5.542 ns, at most 5.19 ns  FAIL

Own checks on L55, on the trial build whose final DEF the clean checkout
rebuilt: floorplan_rules and utilization (57.9%), scan_shift (8 of 8
chains), reset_four_state, equivalence, idle_power (12.6% of 61.707 mW),
wire_correlation (met1 0.951, met2 0.966, met3 0.913, met4 1.080; placement
estimate 1.018 and 1.026 of extracted load), path_wire_delay (0.850 ns at
the median, 1.332 ns at the 90th percentile), views_check and
port_equivalence (13 runs, the ``rereference`` run differing by release
1.7's known fault) pass. clock_balance (0.389 ns), stage_correlation (14 of
200 beyond 0.25 ns) and clock_insertion_delay (5.377 and 5.54 ns) fail and
stay open in ``signoff/pending``. current_density passes on the clean
checkout's sign-off run (worst via4 crossing 1.427 mA a cut, 57.3% of the
limit).

``make views_top`` on L55's views, built by the clean checkout, routed the
trial top with no violation and timed it at every corner:

.. code-block:: text

   layout: die 2717.56 x 2257.56 um, 314 nets, 0 violations, 0 unrouted
   slow: worst setup 0.336 ns, hold 0.681 ns
   typical: worst setup 2.571 ns, hold 0.306 ns
   fast: worst setup 3.439 ns, hold 0.172 ns
   views_top: PASS

Not done
========

- Of the 14 endpoints that global route reads more than 0.25 ns slower than
  sign-off, only the worst path was read: its launch clock arrives 0.46 ns
  later on the global routes than on the extracted ones.
- Why L52's tree, built on the rules' estimate, came out at 5.178 ns with
  3,333 buffers, where every tree on the fitted estimate came out later, was
  not traced; the builder's choices are not visible in its log.
- No release was declared on L55.
