.. ===========================================================================
.. r28_clock_feed_split_balance.rst  Clock feed, gate split, routed balance
.. ===========================================================================

R28 Clock feed, split gates and routed clock balance
####################################################

.. sectnum::

Regression
==========

Layout run L55 kept every target of L53c but left the clk insertion delay
of release 1.7 missed (mean arrival 5.377 ns at ss_100C_1v60 against
5.23 ns, slow view 5.54 ns against 5.19 ns), and made two listed misses
worse: 14 of the 200 worst endpoints after global route lay beyond 0.25 ns
of sign-off (9 on L53c), and the worst register clock stood 0.389 ns from
the mean (0.305 ns on L53c). Release 2.1's layout run L52 had reached a mean
of 5.178 ns.

Trace
=====

Trees of L52 and L55
--------------------

Both trees were written out cell by cell from the tree stage's database,
timed on that stage's estimate, and from the final DEF, timed on the
extraction with the max rules, by a one-off script that walks the clk net
from the pin. The shares of the mean register arrival by stage follow
(that script's timer reads about 0.2 ns above sign-off's).

==============  ==========  ==========  ==========  ==========  ==========
Stage           L52 est.    L52 extr.   L55 est.    L55 extr.   L55 - L52
                                                                 extr.
==============  ==========  ==========  ==========  ==========  ==========
Trunk           1.550       1.568       1.485       1.392       -0.175
Root gate       0.367       0.376       0.408       0.411       +0.035
Upper tree      1.787       1.878       2.201       2.155       +0.276
Always-on       0.279       0.287       0.345       0.334       +0.047
Local gate      0.339       0.347       0.344       0.340       -0.007
Leaf tree       0.875       0.914       0.988       0.974       +0.060
Mean arrival    5.196       5.370       5.770       5.606       +0.236
==============  ==========  ==========  ==========  ==========  ==========

L55's upper tree has 7.16 cells on the mean gated path against 4.98, and
the extra cells are fanout-2 levels whose cells stand within 50 um of their
parent: the builder's log on L55 says that it joins cells in twos to fours
because the tree is deep (CTS-0995), L52's does not. Fanout-1 cells on
nets under 25 um rose from 654 to 943. The wire that a path covers grew by
8% only, and the local gates' register boxes are no larger on L55 (488 and
478 um of width plus height at the mean). Per level, the tree stage's
estimate of each step is within 2% of extraction on L55's upper tree, so
the estimate does not make the upper tree deep; the builder's choice does.

The latest groups set the target to which the builder balances every other
one. On L55 the carry and despread gates of the fingers (24 gates of 135 to
183 registers over 1,800 to 2,500 um) leave their gate at about 3.75 ns and
need up to 1.8 ns of leaf tree, while small groups leave theirs at up to
5.27 ns, having been delayed in the upper tree to match.

The feed from the pin to the trunk buffer, about 1,450 um, was the
builder's: a clkbuf_16 at the pin and a second cell on the way, whose place
and size moved between runs. On the tree stage's estimate it took 1.485 ns
on L55, 1.550 ns on L52 and 1.705 ns on L56a below, where the second cell
was a clkbuf_8 with 0.43 ns of slew at its load.

Estimate of trunks and leaves
-----------------------------

The estimate on placed nets was read net by net against L55's extraction,
with probes that doubled one value at a time. A signal net's resistance
comes from the per-layer values (87%) and the vias (13%), a clock net at
the registers from ``set_wire_rc -signal`` (79%) and the vias, and a clock
trunk from the per-layer values (68%) and the vias. The summed Elmore delay
of the trunks reads 1.31 of extraction (1.41 to 1.44 over 700 um), that of
the clock nets at registers 0.90 and that of the signal nets 0.55.

Refitted on L55's own nets to the summed delay (trunks x 1.319 on
capacitance and x 0.571 on resistance, 1.0753e-03 kilohm per um of tree on
the clock nets at registers, 0.2237 fF per um of tree), the estimate made
the tree later, not earlier (L56a: 5.464 ns), and left 48 clock pins over
sign-off's 0.5 ns slew limit, up to 0.573 ns. The trunk factor alone gave a
builder's latency of up to 5.945 ns at the tree stage (5.641 ns on L55), and
with the builder's own slew aim 5.711 ns. A first probe that raised the
resistance of the clock nets at registers to 1.71e-03 kilohm per um, a
value read from the signal nets' delay before the probes showed that those
nets do not take it, gave 5.123 ns with the trunk factor, but 150.99 ps of
register clock slew at tt_025C_1v80, over the limit. The lead that errors of opposite
sign on trunks and leaves made the tree late is therefore ruled out as the
mend, and the set-up keeps the fit of R27. That fit's method, a factor to
the median trunk's delay, stays too.

Stage correlation on L55
------------------------

All 14 endpoints were read on the global-route database and on sign-off's
extraction. Each is late at global route by its launch clock, 0.456 to
0.527 ns, of which the pin and trunk part returns in the capture clock
through reconvergence; the launch branch below its root gate stays 0.319 to
0.389 ns late. Thirteen are launched by the read sequencer's broadcast
registers behind the resampler gate, where four tree buffers drive long
met3 and met4 nets (422 to 902 um routed) that the estimate on the global
routes charges with 25 to 37% more capacitance than extraction, for 0.232
ns. The fourteenth sits behind a tree buffer that the ECO stage sized up
after global route. The data paths add -0.06 to +0.12 ns.

Mend
====

Three changes carry the mend, each in the flow:

- **Feed.** Two clkbuf_16 placed by the flow, at the pin and halfway,
  carry the clock to the trunk buffer (1.418 ns on the tree stage's
  estimate in every run). One buffer for the whole way gave the trunk
  buffer's input 0.52 ns of slew on the estimate, over the 0.5 ns limit.
- **Split.** Local gates whose registers spread over more than 1,800 um of
  width plus height are cut into copies near their parts
  (``clock_gate_split_span``): 25 gates, 27 more copies.
- **Routed balance.** The ECO stage sizes up the tree buffers and gates
  with slow edges (over 0.20 ns) on the paths of registers more than
  0.25 ns after their clock's mean, puts clkbuf_4 delay cells ahead of a
  tree buffer whose register clock pins are all more than 0.25 ns before
  it, and sizes up or splits the drivers of register clock pins over
  0.22 ns (R27's trial repair).

Placement also holds a port's lone buffer from synthesis at the port
buffer's size: with the refitted estimate of L56a synthesis gave four
inputs such a buffer, and setup repair moved its loads onto the port net
(sign-off's port_buffers item failed at rx_data[24]). L55's netlist has no
such port.

Layouts
=======

Every layout below was built at 4 threads (L56's ECO at 8), L56a to L56c
from synthesis with the refitted estimate and L56d to L56 on L55's
placement, which they rebuilt byte for byte. Figures are from ``signoff run
--only slack,clocks,power,electrical`` on each final DEF, the tree stage's
estimated mean and the builder's latest register.

=====  =========================  ======  =======  =======  ========  ========  =======  =============
Run    Change from L55            Copies  Builder  Tree     Sign-off  Clock     tt reg   Other
                                          latest   stage    mean      network   clock
                                          ns       mean ns  ns        mW        slew ps
=====  =========================  ======  =======  =======  ========  ========  =======  =============
L55    none                       0       5.641    5.770    5.377     31.67     142.0
L56a   refitted estimate          0       5.713    5.847    5.464     28.48     147.0    48 clock pins
                                                                                         over 0.5 ns
L56b   L56a, feed                 0       5.439    5.519    5.200     27.97     145.8    10 over
L56c   L56a, split 1,600 um       59      5.515    5.686    not run                      25 over
L56d   feed                       0       5.560    5.698    5.343     31.55     145.4
L56e   feed, split 1,600 um       37      5.162    5.319    5.019     32.51     149.6    balance
                                                                                         0.456 ns
L56f   feed, split 2,000 um       13      5.490    5.604    5.205     31.46     144.8
L56g   feed, split 1,800 um       27      5.399    5.553    5.159     32.22     137.9    balance
                                                                                         0.400 ns
L56    L56g, routed balance       27      5.399    5.553    5.166     32.46     135.3    balance
                                                                                         0.257 ns
=====  =========================  ======  =======  =======  ========  ========  =======  =============

L56c's sign-off run was stopped once electrical had failed. L56f's figures
are after the first form of the routed repair (late registers alone), as
are L56e's after it (5.014 ns, 32.52 mW, 151.3 ps at tt, over the limit).
L56e's late group (69 registers of a carry gate copy, 0.42 ns after the
mean) sat behind a clkbuf_8 whose net the tree stage had at 230 um and the
router drew over 438 um. A first form of the early repair moved the early
pins of a leaf net behind a clkbuf_4 of their own, which left 343 register
clock pins over 0.22 ns and hold at -0.033 ns after one round, so the delay
cells now go ahead of the leaf buffer. The split trades clock power for
arrival, about 26 uW and 0.012 ns a copy on these runs, and 1,600 um put
the clock network over release 2.0's 32.47 mW.

L56's tree stage reads as follows, on its own estimate:

==============  ==========  ==========
Stage           L55 est.    L56 est.
==============  ==========  ==========
Trunk           1.485       1.418
Root gate       0.408       0.402
Upper tree      2.201       2.230
Always-on       0.345       0.332
Local gate      0.344       0.342
Leaf tree       0.988       0.829
Mean arrival    5.770       5.553
==============  ==========  ==========

The routed repair of L56 ran three rounds:

.. code-block:: text

   eco before setup   0.332 ns  hold   0.061 ns  slew 145  capacitance 0  register clocks late 38 early 198 slow 50
   eco round 1: 30 clock tree buffers and gates upsized, 8 more on the paths of 48 cells to late registers
   eco round 1: 1 leaf buffers split
   eco round 1: 65 tree buffers delayed
   eco round 1 setup   0.340 ns  hold   0.049 ns  slew 39  capacitance 0  register clocks late 128 early 12 slow 6
   eco round 2 setup   0.340 ns  hold   0.049 ns  slew 35  capacitance 0  register clocks late 5 early 0 slow 6
   eco round 3 setup   0.340 ns  hold   0.049 ns  slew 33  capacitance 0  register clocks late 0 early 0 slow 6

Results on L56
==============

Own checks on L56's trial build:

.. code-block:: text

   clk        slow all flops  15682 sinks  mean  5.395 ns  worst  0.257 from it, window 0.300  PASS
   clk        fast all flops  15682 sinks  mean  1.915 ns  worst  0.109 from it, window 0.300  PASS
   met1 0.946, met2 0.969, met3 0.910, met4 1.072 (median estimated over extracted delay)  PASS
   tree 12057 nets on the placement estimate: capacitance median 1.014  PASS
   trunk  895 nets on the placement estimate: capacitance median 1.011  PASS
   global_route  38712 endpoints, worst slack 0.454 ns, margin 0.390: 0 of them fail sign-off  PASS
   global_route  200 worst: largest -0.303 at u_tracker.scaled_ontime_q[10]$_DFF_P_/D; 2 beyond 0.25  FAIL
   utilization.total  PASS  57.9% (1128574 of 1950321 um2)

The slow view's largest clk tree path is 5.306 ns. The registers after the
mean at ss lie up to 0.25 ns after it, the routed repair's limit, and many
groups sit between 0.20 and 0.25 ns after it, so the view keeps about
0.14 ns over sign-off's mean.

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean checkout of
commit f2c2c12 rebuilt the trial build's final DEF byte for byte (MD5
1c4a37b6) and ended as follows. The mutant draw and its survivors are
release 2.1's. A first run of it was stopped when the disk filled up during
its simulations; this is the run again from the same build.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 3263 s
   figures: ... power_mw=184.61 period_ns=9.433 setup_slack_ns=0.41581 hold_slack_ns=0.042506
            ... standard_cell_power_mw=56.986
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not
            applicable: frozen, rebuilt, levels, faults, record

The following table gives the figures of the regression and the targets
around them, from the clean-checkout sign-off runs of L52, L55 and L56 and
the own checks on each layout.

=================================  ============  ============  ============
Figure                             L52           L55           L56
=================================  ============  ============  ============
Mean clk arrival at ss (5.23 ns)   5.178 ns      5.377 ns      5.166 ns
Slow view, clk max (5.19 ns)       5.28 ns       5.54 ns       5.31 ns
Clock balance at ss (0.3 ns)       0.389 ns      0.389 ns      0.257 ns
200 worst beyond 0.25 ns           2             14            2
Placed utilization (55%)           55.4%         57.9%         57.9%
Setup / hold                       +0.465 /      +0.346 /      +0.416 /
                                   +0.085 ns     +0.059 ns     +0.043 ns
Clock network (32.47 mW)           26.48 mW      31.67 mW      32.46 mW
Register clock slew at tt (150)    n/a           142.0 ps      135.3 ps
Block power (240 mW)               177.76 mW     183.70 mW     184.61 mW
Register clock skew                1.099 ns      0.941 ns      0.815 ns
Wire delay, worst layer            n/a           met3 0.913    met3 0.910
Static IR drop (3%)                n/a           0.170%        0.183%
DRX idle share (15%)               13.2%         12.6%         11.9%
=================================  ============  ============  ============

``make clock_insertion_delay`` on that run's report and L56's views:

.. code-block:: text

   sign-off mean clk arrival at ss_100C_1v60: 5.166 ns, at most 5.23 ns  PASS
   slow view's largest clk tree path: 5.306 ns, at most 5.19 ns  FAIL

Own checks on L56's trial build, whose final DEF the clean checkout rebuilt:
floorplan_rules, utilization (57.9%), scan_shift (8 of 8 chains),
reset_four_state, idle_power (11.9% of 62.483 mW), clock_balance,
wire_correlation, path_wire_delay (1.046 ns at the median, 1.496 ns at the
90th percentile), views_check, views_top (0 violations; worst setup
+0.395 ns and hold +0.168 ns over the three corners) and port_equivalence
(13 runs, the ``rereference`` run differing by release 1.7's known fault)
pass. current_density passes on the clean checkout's sign-off run (worst
via4 crossing 1.006 mA a cut, 40.4% of the limit). stage_correlation (2 of
200 beyond 0.25 ns) and clock_insertion_delay (the view) fail and stay open
in ``signoff/pending``.

The equivalence check with the gate copies left in the netlist ended
INCONCLUSIVE: the checker found no relation between the registers within
its 900 s budget, and 329 registers had no partner (302 on L55, which
passed in 36 s), so the 27 gate copies are what it could not pair. A run
that read library clock gates as enables did not decide within 900 s
either. The equivalence run now folds each copy into its original after
tracing its clock, enable and test enable to the original's nets through
buffers and pairs of inverters (``scripts/merge_gate_copies.py``, which
fails when a copy's enable is pointed at another net), and then proves L56's
final netlist equal to the RTL in 33 s. Sign-off's own equivalence check
passes on the netlist as it is.

Not done
========

- The slow view's figure is missed (5.306 ns against release 1.7's
  5.19 ns and the 5.28 ns of L52). A tighter late limit in the routed
  repair would size up more tree buffers, and the clock network has
  0.014 mW left under its bound.
- Two of L56's 200 worst endpoints after global route stay beyond
  0.25 ns (0.303 and 0.298 ns, both launched by ``u_tracker.intake_antenna``).
  On each, a launch clock buffer that the ECO stage sized up after global
  route for its 0.41 ns of slew (clkbuf_4 to clkbuf_8) accounts for 0.19 ns,
  and three long met4 data nets that the estimate charges 1.27 to 1.36
  times their extracted capacitance for 0.12 ns. Only the worst path of each
  was read.
- Why the builder built L55's upper tree deep and L52's not was read only
  from its log line; its choices are not otherwise visible.
- No release was declared on L56.
