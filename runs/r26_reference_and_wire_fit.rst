.. ===========================================================================
.. r26_reference_and_wire_fit.rst  Released reference, estimates from the fit
.. ===========================================================================

R26 Released reference and estimates from the fitted RC
#######################################################

.. sectnum::

Reference after a release
=========================

A host release or a timeline break left the tracker's ``reference_set``
register set, since only ``rst_n`` cleared it. When the released reference
finger was assigned again, its first valid estimate made ``reference_valid``
true once more, so ``REFERENCE`` read 0x103 before any decision, and in mode
strongest every other finger's decision was compared with the strength of
the finger's previous assignment. ``reference_set`` now sits in an ungated
register that clears while ``finger_assigned`` of the reference is low.

The new case ``rereference`` (run after ``seed``) assigns finger 3 at a delay
of 40 chips, releases it as the reference, sets WINDOW 2 and assigns it again
at 60 chips. At sample 7263 the finger holds a valid estimate and no finger
has decided since the release. The following lines are the testbench's on
the RTL before the change and after it.

.. code-block:: text

   before: BENCH FAIL at 654928.474 ns: reply word 14 (register 0x0028, request
           0x2c010028 on host.hex line 33 at sample 7263) is 0x00000103, expected
           0x00000000 under mask 0xffffffff
   after:  BENCH PASS

Release 1.7's RTL has the same fault, so ``make port_equivalence`` now runs
the case on its own and requires it to differ. The following lines are from
the run on the clean checkout of commit e950c64.

.. code-block:: text

   test=seed: PASS identical, 18997 clk edges, 2752 sample_clk edges
   test=rereference: PASS differs as the known base fault explains (...): first
       difference at clk edge 475824103 ps: host_out_data 00000103 -> 00000000
   port_equivalence: PASS 13 runs, 6 outputs, 1 of them differing by a known
       base fault

Estimates from the fitted RC
============================

From layout run L25 to L52 a hook of the tool set-up made the router foretell
extraction from the kit's max rules in every stage, after ``set_rc.tcl``, so
the fitted values per layer (of layout run L21, whose netlist and outline
have since been replaced) entered no estimate, and the 0.20 ns margin at
global route was derived from a fit that no stage used. The hook is gone,
and every stage and check estimates from ``set_rc.tcl`` alone.

Layout run L53a is the present RTL with the previous set-up (final setup
+0.280 ns). Its 15,884 routed nets over 100 um gave the fits, and three
layouts were built on them, each from synthesis at 8 threads. The following
table gives the outcome. Wire delay is the median ratio of estimated over
extracted delay per layer, and the 200 worst are the endpoints after global
route more than 0.25 ns from sign-off.

========================  ===============  ===============  ===============
Figure                    L53              L53b             L54
========================  ===============  ===============  ===============
Capacitance fitted on     L53a, routed     L53a, global     L53b, global
Estimate error            0.147            0.252            0.238
Margin at global route    0.23 ns          0.39 ns          0.36 ns
Wire delay met1           1.035            0.945            0.918
Wire delay met2           1.056            0.966            0.949
Wire delay met3           1.054            0.905            0.934
Wire delay met4           1.145 (missed)   1.074            1.140 (missed)
Meet a margin, fail       12 (placement    0                0
                          8, tree 4)
200 worst beyond 0.25 ns  75               9                23
Final setup               +0.074 ns        +0.345 ns        +0.049 ns
Antenna check             pass             pass             1 net over
========================  ===============  ===============  ===============

The routed-length fit (L53) describes the wires (capacitance within 6.5% at
the median), but the global routes run 11% to 28% longer than the detailed
routes per layer, so the estimate read every layer slow, met4 by 14.5%, and
global route stood 0.226 ns below sign-off on average over the 200 worst.
Fitting the capacitance on the global-route lengths (L53b) takes that
excess into the values, and every layer came within 10%. Two estimates on
L53b's own routes, without a new layout, tested whether the fit holds there:
the routed fit of L53b divided by each layer's excess read met4 1.129, and
the global-length fit of L53b read met4 1.158. L54, built with the latter,
read met4 1.140. A fit of a layout's own nets thus leaves met4 slow, because
a long met4 net's delay grows with the resistance and the capacitance of its
longer global route together. The set-up keeps the fit of L53a, and L53b is
the layout of this record.

The 9 endpoints of L53b beyond 0.25 ns are recovery checks of the read
sequencer's bank address registers behind a 29-buffer chain from the core
reset synchronizer. The synchronizer's clock arrives 0.30 ns later on the
global routes and the chain takes 0.28 ns longer, against 0.15 ns for the
capture clock. The stage_correlation row of ``signoff/pending`` names the
three attempts.

The wire delay of the 200 worst endpoints (``make path_wire_delay``) was
0.863 ns at the median and 1.507 ns at the 90th percentile on L53a, and
1.222 and 1.843 ns on L53b. The margins use L53a's figure, on which they were
derived. The check ``fit_rc.tcl`` refused L53a's first record, whose
estimate had used the L21 values ("the estimate ... used other values than
its fit on met1 met2 met3"), as it should.

Continuous integration
======================

``.ci/run`` installs tcllib, whose json package the DRX idle check loads.
Without it ``make ci`` stopped at ``idle_power: failed and not listed in
signoff/pending``.

Sign-off of L53c
================

Sign-off of L53b from a clean checkout of commit cd0730b rebuilt L53b's
final DEF byte for byte and failed the electrical check on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst
              g_sample_bank[2].u_bank.u_macro/clk0 0.54 ns (at most 0.5)

The macro clock buffer of sample bank 2, a clkbuf_16 beside the leaf that
clocks the bank's interface registers, drove about 1,200 um of wire round
the macro to its pin, and the ECO stage could not size it up. The ECO stage
now adds a second buffer halfway, outside the macro's halo. Run on L53b's
routed database (layout run L53c) it placed ``macro_clock_repeater_0`` at
(358.6, 952.3) um, and setup and hold stayed +0.346 / +0.091 ns on the
stage's extraction. That run was stopped before its DRC and record.

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` on a clean checkout of
commit e950c64 rebuilt L53c's trial DEF byte for byte (MD5 ef82aa2e) and
ended as follows.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF OPEN lugo_rake (not signed off): 28 passed; open: mutants; not
     applicable: frozen, rebuilt, levels, faults, record

The following table gives L53c's figures against L52, the layout of release
2.1. The own checks ran on the trial build of L53c (same DEF) but for
current density, the views and port equivalence, which ran on the clean
checkout.

=====================================  ================  ================
Figure                                 L52 (2.1)         L53c
=====================================  ================  ================
Setup, func ss_100C_1v60               +0.465 ns         +0.475 ns
Hold, worst corner                     +0.085 ns         +0.087 ns
Mean clk arrival, ss / tt / ff         5.178 / 2.836 /   5.406 / 2.960 /
                                       1.850 ns          1.929 ns
Slow view clk min / max                4.56 / 5.28 ns    4.59 / 5.70 ns
Register clock skew                    1.099 ns          1.007 ns
Clock network power                    26.48 mW          26.69 mW
Standard-cell power                    50.13 mW          51.19 mW
Block power                            177.76 mW         178.82 mW
Static IR drop                         0.171%            0.169%
Placed utilization                     55.4%             54.99%
DRX idle                               13.2%             12.4%
clock_balance, ss                      0.389 ns          0.305 ns
Wire delay met1 / met2 / met3 / met4   0.921 / 0.939 /   0.945 / 0.966 /
                                       0.916 / 0.959     0.905 / 1.075
200 worst beyond 0.25 ns               2                 9
Current density, worst via4 cut        57.6%             56.9%
Lockup latches                         288               295
=====================================  ================  ================

The L52 wire delay figures rest on the estimate from the kit's extraction
rules, and L53c's on the fitted values. The own checks ``scan_shift``,
``reset_four_state``, ``equivalence``, ``idle_power``,
``wire_correlation``, ``current_density``, ``views_check`` and
``port_equivalence`` pass; ``clock_balance``, ``stage_correlation``,
``floorplan_rules`` and ``utilization`` fail and are open in
``signoff/pending``.

Not done
========

- The trial top (``make views_top``) was not run on L53c's views.
- No release run (``signoff run --release``) was made, since no release is
  declared on L53c.
- The rise of the mean clk arrival at ss from 5.178 to 5.406 ns was not
  traced to its cause.
- On L53 the stage correlation's sign-off reference read the
  ``host_out_ready`` paths up to 0.33 ns below the final stage's own
  timing; the cause was not examined. On L53c no endpoint that meets a
  margin fails sign-off.
- The utilization shortfall (232 um2 against 55%) was not traced within
  placement repair.
