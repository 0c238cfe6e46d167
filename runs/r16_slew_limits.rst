.. ===========================================================================
.. r16_slew_limits.rst  Slew limits from the spread of the two extractions
.. ===========================================================================

R16 Slew limits from the spread of the two extractions
######################################################

.. sectnum::

Cause
=====

Run record R15 timed the release layout L29 on the flow's final extraction
and on sign-off's. On pins whose flow slew exceeds 0.30 ns, sign-off's read
up to 1.289 times as much at SRAM address pins, up to 1.172 times on data
pins of standard cells and up to 1.08 times on clock pins. The ECO stage's
single limit of 0.44 ns covers 1.136 times, and sign-off read 0.481 ns at
``g_sample_bank[2].u_bank.u_macro/addr0[5]``, 19 ps under the SDC's 0.5 ns.

Fix
===

Each limit is 0.5 ns divided by the largest ratio of its class:

- The SRAM's run-time Liberty in the technology set-up takes
  ``default_max_transition`` 0.38 ns, which every SRAM pin without a limit
  of its own inherits, in every stage of the flow. The kit's 0.04 ns on the
  address and mask pins is still removed. Sign-off reads the kit's view and
  holds these pins to the SDC's 0.5 ns, as before.
- The ECO stage repairs data pins against 0.42 ns (``set_max_transition
  -data_path`` on the clocks) and counts clock pins, which its repair does
  not resize, against 0.44 ns.
- The buffer that drives each SRAM clock pin alone is now the largest tree
  buffer (clkbuf_16). It was a copy of the leaf buffer beside which it
  stands, and a clkbuf_8 copy gave 0.48 ns at sample bank 6 over 657 um
  of wire on run L31.

Runs
====

Four layouts were built on the main checkout with ``make final THREADS=8``
(about 5 minutes each, synthesis included when the technology set-up
changed):

- L31: the routers without timing (L30d of run record R15), the Liberty
  limit of 0.38 ns on the address and mask pins alone, and the ECO stage at
  0.42 ns on every pin. Final setup +0.467 ns, but the SRAM clock pins of
  sample banks 6 and 7 read 0.48 and 0.45 ns, and clock pins kept the ECO
  stage in two rounds that changed nothing.
- L32: L31 with the clkbuf_16 SRAM clock buffers. Setup fell to -0.509 ns
  after repair on the global routes and -2.012 ns at the final stage (run
  record R15).
- L33: both routers timed again, the clock buffers and the split ECO
  limits. Final setup +0.311 ns, but the SRAM data pins, which the address
  and mask limit left out, reached 0.403 ns (``din0[1]`` of sample bank 4).
- L34: L33 with the SRAM's default limit in place of the address and mask
  limit, the layout of this record.

.. code-block:: text

   eco before setup   0.250 ns  hold   0.102 ns  slew 29  capacitance 0
   [INFO RSZ-0039] Resized 37 instances.
   [INFO RSZ-0038] Inserted 57 buffers in 44 nets.
   eco round 1 setup   0.175 ns  hold   0.102 ns  slew 4  capacitance 0
   eco round 2 setup   0.175 ns  hold   0.102 ns  slew 0  capacitance 0
   eco: changed cells 104, rerouted nets 71
   scene func_slow    setup    0.176  hold    0.491      (final)
   scene func_fast    setup    3.140  hold    0.105

The following table compares L34 with L29. Slews are the largest at the
slow corner in func mode, timed in the router on each extraction of the
same final DEF.

==============================================  ============  ============
Figure                                          L29           L34
==============================================  ============  ============
setup after repair on the global routes, ns     +0.388        +0.310
ECO stage: slew violations before, cells        3, 51         29, 104
final setup / fast hold (flow), ns              +0.298/0.103  +0.176/0.105
router DRC markers, antenna nets (final)        0, 0          0, 0
SRAM input pins, flow extraction, ns            0.398         0.378
SRAM input pins, sign-off's report, ns          0.481         0.386
other data pins, sign-off's extraction, ns      0.409         0.402
clock pins, sign-off's extraction, ns           0.47          0.472
==============================================  ============  ============

The SRAM pins gain 95 ps of margin at sign-off. The ECO stage's slew
repair costs 75 ps of setup on L34, on cells of paths near the SRAMs. The
clock pins of finger 4's gated branch (``clknet_3_1_0__000776_`` and its
neighbours, run record R15) keep 28 ps, since neither the tree nor the ECO
stage sets them a tighter limit.

Checks and sign-off of L34
==========================

``make checks THREADS=4`` (15 minutes) passed every own check but the wire
correlation, and ``make views_arcs views_top THREADS=4`` (14 minutes)
passed:

.. code-block:: text

   met1    2615 nets  estimated/extracted delay: median 0.756, 10% 0.331, 90% 1.187  FAIL
   met2    3328 nets  estimated/extracted delay: median 0.860, 10% 0.405, 90% 1.179  FAIL
   met3    3785 nets  estimated/extracted delay: median 0.962, 10% 0.569, 90% 1.786  PASS
   met4    3253 nets  estimated/extracted delay: median 1.012, 10% 0.639, 90% 2.199  PASS
   global_route  200 worst: stage minus sign-off slack mean -0.001 ns, largest +0.226 at u_host_link.check_delay[8]$_DFFE_PP0P_/D; 0 beyond 0.25  PASS
   idle power   standard cells   14.315 mW ... full power   standard cells  161.063 mW  (8.9%, limit 15%)  PASS
   scan_shift: 8 passed, 0 failed
   arcs slow: 286 arcs compared, largest difference 5.3 ps
   slow: worst setup 0.366 ns, hold 0.657 ns  (trial top on the views)
   fast: worst setup 3.508 ns, hold 0.166 ns

Commit 970a58d was cloned with an empty build folder and ``make signoff
THREADS=8 SIGNOFF_OPTIONS=--record`` run there (36 minutes). The clone
built the same final DEF (md5 94130d01...), and every check passed but the
all-module mutant bar, whose survivors are those of run record R10:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        48 of 48 items passed, 319 s
   PASS  ir           2 of 2 items passed, 842 s
   OPEN  mutants      1 of 2 items passed, 1049 s
   PASS  lvs          10 of 10 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1847 s
   figures: ... cell_area_um2=1.2705e+06 ... power_mw=281.31 period_ns=9.433 setup_slack_ns=0.24521 hold_slack_ns=0.089854 ...
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Its figures were committed as runs/signoff.csv in 0d22ae0. Sign-off reads
setup 0.133 ns lower than on L29 (+0.245 against +0.378 ns), which the
ECO stage's slew repair explains in part (75 ps in the flow), and hold,
IR drop (0.673%), power (281.3 mW) and clock skew (0.660 ns) as on L29.
L34 is the layout of release 1.3.

Release 1.3
===========

A clone of the release commit f74eece, on the build folder of the sign-off
run above (final DEF equal to L34's), ran ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` (29 minutes). It compared the lock and the
record and failed on the mutant bar alone:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 17 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        48 of 48 items passed, 312 s
   PASS  clocks       16 of 16 items passed, 553 s
   FAIL  mutants      1 of 2 items passed, 1012 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL lugo_rake (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` from an empty clone of f74eece, with an empty HOME, passed in
23 minutes. Release 1.3 is declared on commit f74eece, layout run L34. The
block is not signed off: the mutant bar and the wire correlation target
stay open, each with its best figure and cause in signoff/pending.

Failed or unchecked
===================

The clock pins of finger 4's branch stay at 0.472 ns on sign-off's
extraction; a limit for them belongs to the clock tree stage and was not
tried. The ratios of R15 were measured on L29 alone and were not measured
again on L34. L32's loss of setup was not traced to its nets.
