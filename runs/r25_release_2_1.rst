.. ===========================================================================
.. r25_release_2_1.rst  Late and early registers of L51, gate split trials,
..                      release 2.1 on layout run L52
.. ===========================================================================

R25 Release 2.1
###############

.. sectnum::

Registers outside the window on L51
===================================

``make clock_balance`` on layout run L51 failed at ss_100C_1v60 with a
lockup latch 0.573 ns from the mean. ``scripts/clock_tree_levels.tcl`` read
the tree at each stage of L51 (slow corner; a routed stage extracted with the
corner's rules, the tree stage on the flow's estimate). The following table
gives the registers outside 0.3 ns of the mean.

==================  ========  ================  ==========================================
Stage of L51        Mean ns   Range ns          Registers outside 0.3 ns of the mean
==================  ========  ================  ==========================================
Tree stage          5.237     4.871 to 5.435    1 (a lockup latch, finger 11's root gate)
Detailed route      5.371     4.962 to 5.833    65: 58 late behind finger 6's despread
                                                gate, 7 early
Routed repair       5.365     4.803 to 5.839    100: 60 late as above, 40 early, 37 of
                                                them on finger 11's root gate
Final               5.378     4.805 to 5.851    115: 58 late behind finger 6's despread
                                                gate, 9 behind the resampler's root
                                                gate, 45 early on finger 11's root gate
==================  ========  ================  ==========================================

Two causes show. The registers that hang on a root gate with no local gate
ahead of them (finger 11's 41 ungated registers and 4 lockup latches) have
one gate fewer on the way than the rest. The tree builder gave their leaves
chains of clkbuf_4 to make up for it, but the routed repair, which sizes up
clock buffers for slew, took part of that delay out again. The late group
is finger 6's despread gate: its 183 registers stand in a box of about 1,040
by 955 um, and its latest register is reached through three clkbuf_16 below
the gate with 988, 1,277 and 417 um of wire. Routing added about 0.4 ns to
that path against the tree stage's estimate.

The spread is common to the fingers. A local gate's registers stand where
the placer puts the logic that they serve, and the twelve fingers' logic
mixes over the lower part of the finger field and the middle band: the boxes of the fingers' carry and
despread gates measure 1,800 to 2,400 um in width plus height, and the
tracker's intake gate 2,066 um. The tree below each such gate runs that
distance again after the upper tree below the root gate has run it.

Gate split trials
=================

Run record R22 had tried one copy of each gate per cluster of its registers
(L44) for the insertion delay, before the trunk, and found that the copies
deepened the upper tree. Here the split is judged on the window and on the
clock network's power, on the trunk's tree. The first fix tried cuts each local gate whose registers' box is larger than
a limit into copies with the same clock, enable and test enable, by halving
its registers at the median along the longer side of their box until each
part fits the limit or would fall below a smallest part. Each copy stands at
the centre of its part. The same runs carry the leaf rule of the next
section. Each trial ran from L51's placement to the final stage at 8 threads
in a build folder of its own, then ``make clock_balance`` and ``signoff run
--only power`` (``--only slack,electrical,clocks,power`` for 600 um and 8).

=========================  =======  ==========  ==========  ===========  ==========  ==========
Limit, smallest part       Copies   Worst ss    Mean ss     Worst ff     Clock net   Block
                                    ns          ns          ns           mW          mW
=========================  =======  ==========  ==========  ===========  ==========  ==========
None (L51)                 0        0.573       5.378       0.213        26.20       177.31
1,000 um, 8 registers      105      0.432       5.454       0.137        not run     not run
600 um, 24 registers       110      0.434       5.243       0.142        29.35       180.39
600 um, 16 registers       183      0.378       4.961       0.163        32.46       183.87
600 um, 8 registers        250      0.284       5.157       0.124        34.87       186.29
=========================  =======  ==========  ==========  ===========  ==========  ==========

Only the finest split brought every register within the window. It also met
both insertion delay figures: sign-off's mean clk arrival at ss was 4.973
ns, and the slow view's largest clk tree path 5.06 ns (target 5.19 ns). Its
setup slack fell to +0.077 ns. The cost is in the clock network: each copy
adds about 34 uW, since the copies' clock pins join the part of the tree
that runs in every cycle while the root gate is open, in place of leaf wire
that runs only in the group's load cycles. At 250 copies the clock network
drew 34.87 mW, above release 2.0's 32.47 mW, which this release must not
exceed, and no split under that power (183 copies or fewer) met the window.
The split stays in the flow as an option and is off
(``flow/lugo_rake/clock.tcl``).

Early leaves
============

The rule that delays local gates whose groups come over 0.15 ns early now
also holds for leaves of registers that no local gate stops: a leaf whose
registers are early by more than 0.15 ns gets clkbuf_4 cells ahead of its
leaf buffer, one for each 0.28 ns. A leaf that a gate or the trunk drives
directly, or that also feeds a gate or a buffer, is left alone. On L51's
placement 47 leaves got a delay buffer. This is layout run L52.

=========================================  ==============  ==============
Figure                                     L51             L52
=========================================  ==============  ==============
Worst register from the mean, ss           0.573 ns        0.389 ns
Worst register from the mean, ff           0.213 ns        0.142 ns
Mean clk arrival at ss (clock_balance)     5.378 ns        5.370 ns
Setup at ss_100C_1v60 (partial sign-off)   +0.240 ns       +0.465 ns
Hold at ff_n40C_1v95 (partial sign-off)    +0.078 ns       +0.085 ns
Clock network power (partial sign-off)     26.20 mW        26.48 mW
Power of the block (partial sign-off)      177.31 mW       177.76 mW
clk view min / max, ss                     4.36 / 5.36     4.56 / 5.28 ns
clk view min / max, tt                     2.37 / 2.93     2.47 / 2.88 ns
clk view min / max, ff                     1.54 / 1.90     1.61 / 1.87 ns
=========================================  ==============  ==============

The worst register of L52 at ss is a register behind finger 6's despread
gate, late as on L51; the early side no longer sets the figure. The views of
L52 were built in the trial's build folder (``make views``).

Trial top
=========

The trial top expected 162 met5 supply feeds of each net, the count of
release 1.7's taller outline. It now reads the block abstract's met5 supply
pins and feeds each one, and requires a feed at every pin. On L51's views it
counts 158 VDD and 160 VSS feeds and passes: the router leaves no
violation, and timing passes at every corner (setup +0.489, +2.669 and
+3.540 ns, hold +0.846, +0.405 and +0.236 ns at ss, tt and ff). The old
count had made two VDD feeds at straps of the top that face no pin of the
block; that these caused the two router violations of the earlier run is
inferred from the counts, as the earlier run's violation report was not
kept.

On the views of L52, from the clean checkout's build below, the trial top
passes as well: 158 VDD and 160 VSS feeds, no router violation, setup
+0.385, +2.641 and +3.533 ns and hold +0.840, +0.402 and +0.236 ns at ss, tt
and ff.

Sign-off run
============

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean clone of
commit 4cd81f8 with an empty build folder (2,412 s). It built layout run L52
again, and its final DEF matched the trial build's byte for byte (MD5
e07d6054). The run ends:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1150 s
   PASS  drc          3 of 3 items passed, 1896 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lugo_rake (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, DRC, LVS, the rtl check and the power goals among
them. The lock is not applicable there only because the clone stood where
the locked files are not found; the release run below compares it. The
mutant bar reaches 25 of 30 (26 needed) and 18 of 20 in control logic; the
survivors are 12, 14, 21, 22 and 25, as on the RTL of R24, and mutant 10 was
proved equivalent and drawn again.

Own checks
==========

``make checks THREADS=4`` ran on the trial build of L52 (the same final DEF):
floorplan_rules, scan_shift (8 of 8 chains on the final netlist),
utilization (55.4% placed), reset_four_state, equivalence, idle_power and
wire_correlation pass; clock_balance fails at ss (0.389 ns, listed) and
passes at ff (0.142 ns); stage_correlation fails, and the run stopped there.
The remaining checks ran on the clean checkout's build: views_check,
current_density (worst via4 crossing 57.6% of the kit's limit) and
port_equivalence (12 of 12 runs identical to release 1.7's RTL) pass.

``idle_power``: 7.322 mW in DRX idle against 55.414 mW at full load, 13.2%
(limit 15%).

Stage correlation
=================

On L52, 2 of the 200 worst endpoints after global route lie more than 0.25
ns from their sign-off slack: 0.268 and 0.262 ns, both registers of finger
10's despread group, with 0.794 ns at global route and 0.525 ns at
sign-off. No endpoint that meets a stage's margin fails sign-off. The path
of the first starts at ``u_read_sequencer.bcast_ontime[24]``; its launch
clock, through the resampler's root gate and the read sequencer's broadcast
gate with clkbuf_16 spans behind each, arrives at 5.505 ns on the global
routes and 5.743 ns on the extracted routes, and the data path adds 0.06
ns. The capture clock moves by 0.03 ns. The same check on L51 finds 7
endpoints beyond 0.25 ns, and on L50 none (largest 0.212 ns), so the 1,000
um spans of R24 were suspected. A trial with 700 um spans between tree cells
(from L52's placement, 8 threads, in a work tree of its own) still left 2
endpoints beyond 0.25 ns (largest 0.286 ns, now resampler registers), with
sign-off's slack at +0.06 ns on those paths, the mean clk arrival at ss up
to 5.988 ns and the worst register 0.490 ns from it, so the spans are not
the cause, or not the only one. The two endpoints' paths of that trial were
not read.

The reading above had put the largest gaps at the clkbuf_8 and clkbuf_4
stages of the broadcast gate's tree, which drive long wires at a slew of
0.35 to 0.39 ns at sign-off, where the resistive part of the wire that the
global routes' estimate sees least weighs most. A second trial left clkbuf_4
out of the tree buffers (clkbuf_8 and clkbuf_16 only; the delay buffers stay
clkbuf_4), from L52's placement in the same work tree. It passes the check:
0 endpoints beyond 0.25 ns, largest 0.219 ns. The worst register stood 0.309
ns from the mean at ss (0.119 ns at ff), setup +0.247 ns and hold +0.077 ns
at sign-off (``signoff run --only power,slack``), but the clock network drew
33.60 mW (block 184.77 mW), above release 2.0's 32.47 mW, which this release
must not exceed, so it was not taken. The row is open in signoff/pending
with both trials.

Before and after
================

=========================================  ==============  ==============
Figure                                     L50 (rel. 2.0)  L52 (rel. 2.1)
=========================================  ==============  ==============
Synthesized cells                          73,557          72,907
Setup at ss_100C_1v60 (sign-off)           +0.093 ns       +0.465 ns
Hold at ff_n40C_1v95 (sign-off)            +0.070 ns       +0.085 ns
Shift hold at ss / tt / ff (sign-off)                      +0.212 / +0.143 / +0.085 ns
Mean clk arrival at ss / tt / ff           6.369 / 3.479   5.178 / 2.836
(sign-off)                                 / 2.285 ns      / 1.850 ns
Register clock skew (sign-off)             1.100 ns        1.099 ns
clk view min / max, ss                     5.39 / 6.48     4.56 / 5.28 ns
clk view min / max, tt                     2.94 / 3.56     2.47 / 2.88 ns
clk view min / max, ff                     1.94 / 2.32     1.61 / 1.87 ns
sample_clk mean arrival at ss (sign-off)   2.369 ns        1.666 ns
sample_clk view min / max, ss              2.00 / 2.12     1.45 / 1.50 ns
Worst register from the mean, ss / ff      0.624 / 0.210   0.389 / 0.142 ns
Cells from the pin, tree stage             17 to 23        10 to 16
Lockup latches (final netlist)             983             288
Clock network power                        32.47 mW        26.48 mW
Standard-cell power                        56.10 mW        50.13 mW
Power of the block                         183.73 mW       177.76 mW
DRX idle / full load, own check, tt        13.2%           13.2%
Placed utilization                         55.9%           55.4%
Mutants, all modules / control             23 / 18 of 30   25 / 18 of 30
                                           and 20          and 20
=========================================  ==============  ==============

The lockup count of L52 is read from its final DEF as for L51 (288
instances of the lockup latch); that of L50 is from its record. The views
of L52 come from the clean checkout's build (``make signoff`` builds them).

Release run
===========

``make signoff THREADS=8 SIGNOFF_OPTIONS=--release`` on the release commit
512afda, in a clone of it on the clean checkout's build (no stage was
rebuilt, 1,314 s), ends:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 780 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the mutant bar that the sign-off run
listed as open fails here; every other check passes, the lock and the record
among them.
