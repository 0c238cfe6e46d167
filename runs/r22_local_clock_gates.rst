.. ===========================================================================
.. r22_local_clock_gates.rst  Local clock gates and the layouts behind them
.. ===========================================================================

R22 Local clock gates
#####################

.. sectnum::

Change
======

Every register group of eight bits or more that loads in a minority of
cycles now sits behind a local gate of its own, whose enable is the group's
load condition, and the group's hold multiplexers are gone (specification,
clocking section; the table of run record R21 chose the groups). Groups
with an asynchronous reset also open their gate while the unit's reset is
asserted. The tracker's windows and the weighting unit's estimates became
packed arrays, so that no array is read as a memory with write ports on
several gated clocks, which sign-off's mutant proofs could not model.

The following table compares the synthesized netlists.

=================================  ==============  ==============
Figure                             Release 1.7     Release 2.0
=================================  ==============  ==============
Synthesized cells                  90,894          73,557
Registers                          15,930          15,938
Clock gates (root, register file,  16, 13, 0       16, 13, 337
local)
Registers behind a local gate      0               12,891
=================================  ==============  ==============

The eight new registers are ``report_load``, which computes the host
link's report condition a cycle ahead. ``make port_equivalence`` runs all
twelve bench runs on the RTL of release 1.7 (commit d98e6ef) and on the
new RTL and compares every output port at every clk edge: all twelve runs
are identical. It failed, as it must, on a copy with one gate's enable
widened (finger ``despread`` or ``chip_done``), in all twelve runs.

Layout runs
===========

Each run started from synthesis on the floorplan of release 1.7 unless a
change is named. The mean clk arrival is sign-off's func figure at
ss_100C_1v60; the tree-stage latency is the tree builder's own report.

=====  =====================================  ==============  ========  =================================
Run    Change                                 Tree stage ns   Mean ns   Outcome
=====  =====================================  ==============  ========  =================================
L41    release 1.7                            4.62 - 4.98     5.228     signed off
L42    local gates in fingers and read        5.30 - 5.72     5.849     std cells 93.1 mW; power 220.7 mW
       sequencer only, placer's positions
L43    every unit, placer's positions         4.99 - 5.65     5.911     workload fails on the final
                                                                        netlist: every symbol 0
L44    L43, gate copies per register cluster  5.26 - 5.80     6.044     setup +0.21 ns, same fault
L45    L43, local gates beside their root     5.15 - 5.49     5.611     setup -0.080 ns in the flow,
       gates at the die centre                                          same fault
L46    L45, 1,000 um between tree cells       5.51 - 5.85     -         stopped after the tree stage
L47    L43, SRAM clock pins on ungated        5.40 - 5.79     5.919     27 checks pass; clock slew
       leaves, packed arrays                                            0.565 ns; 50.1% placed
L48    L47, outline 2655 x 2195 um, long      5.64 - 6.03     -         tree unbalanced, registers up to
       tree nets buffered after the tree                                1.8 ns from the mean; stopped
L49    L47, outline 2655 x 2195 um, clock     5.64 - 6.03     6.306     28 checks pass, 55.9% placed;
       buffers upsized in the routed repair                             pins reordered by the placer
L49a   L49, 600 um between tree cells         5.65 - 6.10     -         setup -0.110 ns in the flow
L50    L49, pins in release 1.7's order,      5.81 - 6.28     6.369     the release layout (55.9% placed)
       third round of routed repair
=====  =====================================  ==============  ========  =================================

L43's symbols were all zero on the final netlist although the RTL and the
synthesized netlist passed. The tree stage joins each SRAM's clock pin to
the leaf net that clocks most of the macro's interface registers, and with
the local gates those were the read sequencer's capture registers behind
their gate: the sample banks were clocked only in the cycle after a read
(``u_read_sequencer.g_bank[*].u_capture_gate`` is open in 14% of cycles
on L49), so no
read or write happened when selected. The tree stage now joins a macro's
clock pin to a leaf of its root branch that no local gate stops (the
nearest such leaf where every interface register is gated), and the
workload, gate-level simulation and equivalence pass (L47).

L47 left 0.565 ns of slew on two leaf buffers' inputs, on a net that ran
670 um from a clkbuf_16 within the 700 um bound. Buffering long tree nets
after the tree (L48) unbalanced it: the inserted buffers are not balanced
against the rest, and the deskew buffer's bank address registers came 1.8
ns from the mean. The routed-database repair now sizes up a tree buffer
whose loads see more than 0.40 ns (the flow's extraction read 0.44 ns or
less where sign-off read 0.503 ns on L49's first pass); it upsized one
clkbuf_4 on L49 and the electrical check passes.

Outline
=======

Without the hold multiplexers and their enable trees the placed cell area
fell from about 1,243 to 1,089 thousand um2, and the outline of release 1.7 placed
only 50.1% of its free rows (L47) against the specification's 55%. The
outline shrank at 1.2:1 from 2710 x 2240 um to 2655 x 2195 um (5.83 mm2),
which places 55.9% (L49, ``make utilization``: finger field 60.1%, middle
west 60.9%, middle east 59.1%, every region within the flow's 63%). The
floorplan script derives every column, row and interface span from the
outline. On L49 the pin placer put the ports anywhere within their span,
which changed their order, so L50 places every signal pin at the share of
its span that it had on L41 (``scripts/pin_places.py``, which fails on a pin
outside its span), and every edge keeps release 1.7's order. The
integration notes give what moved.

Insertion delay
===============

The target is a clk insertion delay at ss_100C_1v60 no longer than release
1.7's (mean arrival 5.228 ns at sign-off). It is missed, and the item stays
open in signoff/pending. Four structures were tried, each for a reason of
its own:

1. Local gates where the placer puts them, beside their registers (L43,
   L47): 5.91 ns. The tree from the root gate to the local gates and the
   tree behind each gate both span the group's registers, which the
   placement spreads over most of the finger field (finger 3's despread
   group covered 1,000 x 1,000 um on L42).
2. Copies of each gate, one per cluster of its registers, so that a gate
   stands where a leaf buffer stood (L44): 6.04 ns. The copies add sinks to
   the upper tree and it grew a level.
3. Local gates beside their root gates at the die centre, so that the
   branch between the two levels is one short net (L45): 5.61 ns, the best.
   The tree builder still put up to six balancing buffers between the two
   levels, and the reset term of the gates' enables, which comes from the
   reset synchronizer on the always-on branch, missed setup by 80 ps at the
   gates at the centre.
4. Longer spans between tree cells on L45's structure (L46): 5.51 to 5.85
   ns at the tree stage against L45's 5.15 to 5.49, so it was stopped.

On every structure the clk tree has 15 to 21 cells between the pin and a
register (13 to 17 on L41), since the tree builder joins cells in twos to
fours and every gated register now passes one more gate. The smaller
outline of L49 did not shorten it (5.64 to 6.03 ns at the tree stage, 6.31
ns at sign-off before the final repair). L50, which is L49 with the pins of
release 1.7 in their order, is the release layout, because L45's structure
misses setup and L43's outline misses utilization.

Own checks on the trial layouts
==============================

``clock_balance`` holds every register within 300 ps of the mean arrival.
It failed on L47 at ss_100C_1v60 with a lockup latch 0.404 ns from the mean,
on L48 with the bank address registers 1.795 ns from it, and on L50 with a
lockup latch 0.624 ns from it; it passed at ff_n40C_1v95 on L47 and L50
(0.210 ns). Sign-off's clocks check, which holds the port registers to
their window, passes on every run. The item stays open in signoff/pending.

L50's first routed repair ran two rounds, and the second round's limit
repair took setup from +0.110 to -0.143 ns in the flow. A third round now
repairs setup after it (+0.105 ns on L50).

What was not run
================

No layout tried other tree-builder settings than the span between cells,
and no structure with the root gates moved. The SRAM clocks are not gated,
since their Liberty charges each clock edge alike whether selected or not
and the standard-cell goal is met without it (R21).
