.. ===========================================================================
.. r24_clock_trunk.rst  Reset term, clock trunk and lockup latches
.. ===========================================================================

R24 Reset term, clock trunk and lockup latches
##############################################

.. sectnum::

Reset term of the gate enables
==============================

The worst setup path of layout run L50 (+0.093 ns at ss_100C_1v60) ran from
the core reset synchronizer to the enable of every local gate of a group
with a reset, through the term that opened those gates in reset. That term
had no reason in the hardware, since a register's asynchronous clear needs
no clock edge. It stood for a simulation from a random start, in which the
synchronizer can start low, so that the synchronized reset never falls and
the registers reset only at clock edges. The term is gone from every gate
enable, the register file's write gates included (specification, clocking
section; review finding G9).

The testbench now starts its first core reset after three clk edges with
rst_n high, so that ``core_rst_n`` is high when rst_n falls and falls as an
edge at every register with a clear. Nothing else in the testbench changed.
On the new RTL the four-state reset check passes, and ``make
port_equivalence`` finds every output port equal to release 1.7's RTL at
every clk edge in all twelve runs. Sign-off's gate-level runs (``signoff run
--only gatesim``, on the synthesized and the final netlist of L51, from three
random starts and from all ones, with the further cases below) pass 24 of
24.

The mutant draw moved with the changed expressions. On the new RTL the
benches catch 22 of 30 mutants over all modules and 18 of 20 in control
logic (``signoff run --only mutants``, 180 s). The all-module survivors are
4, 6, 12, 14, 17, 21, 22 and 25. Mutant 17 is new: finger 11's
``tail_valid`` without its reset, which no longer loads in reset now that
its gate stays closed there.

Reading of the L50 tree
=======================

``scripts/clock_tree_levels.tcl`` walks every clk register's clock path and
reports it by stage, by level from the pin and by root branch. On the tree
stage of L50, at ss_100C_1v60 on the flow's estimates, it gave the
following.

=================  ==================  ==========  =============
Stage              Cells on a path     Delay ns    Distinct cells
=================  ==================  ==========  =============
Trunk              6 to 9, mean 7.6    2.73        200
Root gate          1                   0.38        16
Upper tree         4 to 15, mean 6.6   2.14        1,326
Local gate         1                   0.38        350
Leaf tree          0 to 7, mean 3.3    1.17        3,907
=================  ==================  ==========  =============

The mean arrival was 6.61 ns with 17 to 23 cells from the pin. The tree
builder took the port net's loads, 16 root gates at the die centre and about
1,500 always-on registers over the whole die, as one tree. The root gates
sat at its leaves, so after a pin buffer and a 706 um span they passed four
to six more buffers with 14 to 98 um of wire and fanouts of one to four
before reaching their own gate, 2.6 to 3.2 ns from the pin. The upper trees
below the root gates join cells in twos to fours and run spans of 500 to
870 um, and the leaf trees below the local gates hold about five registers
a leaf buffer at the builder's slew aim of 182 ps.

Tree trials
===========

The trials T1 to T10 ran the tree stage alone on placements of the new RTL,
T1 to T3 with the old scan chains and T4 to T10 with the new ones (the tree
stage's estimates at ss_100C_1v60, 8 threads), and are judged on the mean
arrival, the range and the tree buffers.

=====  ===============================================  ========  ==============  =======
Trial  Change                                           Mean ns   Range ns        Buffers
=====  ===============================================  ========  ==============  =======
T0     L50's set-up                                     6.61      6.06 to 6.80    5,421
T1     always-on registers behind a buffer alone        6.65      6.28 to 6.81
T2     T1 and a trunk buffer for the root-gate block    5.49      4.97 to 5.69
T3     T2 with a slew aim of 280 ps                     5.85      5.43 to 6.05    4,469
T4     T2 on the placement with the new scan chains     5.48      5.12 to 5.68    3,441
T5     T4 with sink clusters of 24 within 60 um         5.50      4.50 to 5.71    6,000
T6     T4 with 1,000 um spans                           5.25      4.77 to 5.43    3,333
T7     T4 with clusters of 48 within 200 um             5.23      4.50 to 5.45    2,992
T8     T6 with the builder's tree repair after it       5.28      4.91 to 5.66    3,333
T9     T6 with a second always-on buffer                5.20      4.84 to 5.34    3,333
T10    T6 with a third always-on buffer                 5.48      5.16 to 5.62    3,757
=====  ===============================================  ========  ==============  =======

The trunk buffer took the root gates to 1.5 ns from the pin, and the mean
fell by 1.1 ns. A slower slew aim slowed every level and made no level
fewer. Larger sink clusters saved buffers but left a register slew of 378
ps, and smaller ones added buffers. The 1,000 um spans took one level out of
the upper trees. The builder's tree repair, judged by slack or by skew
alone (5.34 ns), made the range wider. A trunk buffer that drove the
always-on registers directly, with no buffer of their own, could not be
buffered, as it is held, and gave up to 8.9 ns. With the trunk, the always-on branch came about 0.2 ns
early, since it has no gate level. A second buffer ahead of it stands in
for a root gate's delay, and a third delayed the whole tree.

In T9, 70 registers still lay over 0.3 ns before the mean. All of them were
behind the host link's register-file gates, which the builder had left at
the level of the always-on registers. The flow now measures every local
gate's group after the tree and puts a clkbuf_4 ahead of each gate whose
group is over 0.15 ns early. On the main placement (layout run L51) this
delayed 10 gates, and one register, a lockup latch, stayed outside the
window at the tree stage.

Lockup latches
==============

The scan stitch put a lockup latch at every change of clock net behind a
gate, so every change of local gate cost one. The 337 local gates' groups
interleave in the placement, and the walk, which stays on its branch only
while that costs at most 150 um more, changed gate about 650 times more than
it changed root branch. In shift every gate is open, and the registers
behind one root gate share its balanced upper tree, so a latch is now
placed only where a chain changes root branch. Steps between local gates
of one root branch are timed for hold in shift mode and repaired as other
paths are. At placement this gave 288 lockups against 949, and 278 mm of
chain wire against 316 mm.

Sample clock
============

On L50 the sample_clk tree had six levels and 2.20 to 2.21 ns of latency
against three levels and 1.32 to 1.34 ns on L41. Its root buffer drove a
707 um span, and the FIFO's storage registers, which L41 held within about
150 um of the west edge, stood up to 760 um into the die. The builder then
joined its cells in twos, as it does for clk. On the placement of L51 the
tree has four levels and 1.60 to 1.65 ns. The registers' spread was read
from the paths of the latest registers only, and no placement rule was
tried for it.

Mutant survivors
================

The testbench takes an optional ``+next=NAME``, which runs a further case
after the run's own case has been judged, from a reset of both domains
released as at the start. Three runs carry one, so the bench still has
twelve runs: reset_core with ``reset_rounds``, backpressure with ``queue``
and window with ``strength``, each generated by the model. The review
document's section on mutant survivors gives the test of each survivor.
``make port_equivalence`` finds every port equal to release 1.7's RTL in all
twelve runs with the further cases, so release 1.7 has no latent defect
that they show.

The following table gives the mutant runs of this record.

===================================  ===========  ==========  ===========================
RTL and bench                        All modules  Control     All-module survivors
===================================  ===========  ==========  ===========================
Release 2.0 (L50)                    23 of 30     18 of 20    4 6 12 14 21 22 25
No reset term, old cases             22 of 30     18 of 20    4 6 12 14 17 21 22 25
No reset term, further cases         25 of 30     18 of 20    12 14 21 22 25
===================================  ===========  ==========  ===========================

The bar of 26 is still missed by one. Mutant 21 differs only when a step
decided for a finger lands in the cycle in which its first pilot symbol
after an assignment enters on antenna 0, two cycles after the previous
capture, and one finger holds one pilot result while the next needs 256
more rounds. The ``reset_rounds`` case catches mutant 17 only because rst_n
falls inside a window of about 5 cycles of each 13-cycle round. Of 13
nearby reset samples, 6 caught it, so a change to the case's timing can
lose the catch.

L51
===

L51 is the layout of this record's commits, built in the main build folder
at 8 threads from synthesis on (5.5 minutes from the tree stage). The
routed repair now also sizes up a clock gate whose loads see more than the
clock slew limit. On the first build two gate outputs reached 0.502 ns
against 0.5 ns at sign-off, and seven cells were sized up on the second.
The figures come from ``signoff run --only slack,electrical,clocks,power``
(all four pass) and ``make clock_balance`` on the final layout, and for L50
from the sign-off run of release 2.0.

=========================================  ==============  ==============
Figure                                     L50             L51
=========================================  ==============  ==============
Synthesized cells                          73,557          72,919
Setup at ss_100C_1v60 (sign-off)           +0.093 ns       +0.240 ns
Hold at ff_n40C_1v95 (sign-off)            +0.070 ns       +0.078 ns
Shift hold at ss / tt / ff (sign-off)                      +0.226 / +0.145 / +0.078 ns
Mean clk arrival at ss (sign-off)          6.369 ns        5.171 ns
Mean clk arrival at tt / ff (sign-off)     3.479 / 2.285   2.831 / 1.846 ns
Register clock skew (sign-off)             1.100 ns        1.333 ns
Clock network power                        32.47 mW        26.20 mW
Standard-cell power                        56.10 mW        49.68 mW
Power of the block                         183.73 mW       177.31 mW
Mean clk arrival at ss (clock_balance)                     5.378 ns
clk view min / max, ss                     5.39 / 6.48     4.36 / 5.36 ns
clk view min / max, tt                     2.94 / 3.56     2.37 / 2.93 ns
clk view min / max, ff                     1.94 / 2.32     1.54 / 1.90 ns
Worst register from the mean, ss           0.624 ns        0.573 ns
Worst register from the mean, ff           0.210 ns        0.213 ns
Cells from the pin, tree stage             17 to 23        10 to 16
Clock tree buffers, tree stage             5,421           3,333
Lockup latches                             983             288
sample_clk mean arrival at ss (sign-off)   2.369 ns        1.669 ns
Electrical check                           passes          passes
DRX idle / full load, own check, tt        8.094 / 61.325  7.268 / 54.902 mW
Idle ratio (limit 15%)                     13.2%           13.2%
=========================================  ==============  ==============

The worst setup path at the final stage of L51 is a resampler data path
whose capture register's clock arrives about 0.5 ns before the launch's.
Sign-off's register clock skew grew from 1.100 to 1.333 ns, although the
mean fell by 1.2 ns and the register groups' spread narrowed; the pair
behind that skew was not read. The picture of
L51 is ``doc/layout_l51.png``.

Not done
========

The following items were not done in this record.

- No whole sign-off run, from a clean checkout or otherwise, and no
  release run, was made on L51, so no release is declared on it. Partial
  runs on L51 passed slack, electrical, clocks, power, gatesim, equiv,
  routing, IR drop and LVS. The DRC and rtl checks were started in the
  same partial run and had not finished when this record was written.
- The views of L51 were built (``make views``), but their read-back
  (``make views_check``) was not run.
- The trial top (``make views_top``) ran on L51's views and fails. Its
  timing passes at every corner (setup +0.489, +2.669 and +3.540 ns, hold
  +0.846, +0.405 and +0.236 ns at ss, tt and ff). It counts 160 met5
  supply feeds of each net into the block where its script expects 162, the
  count of release 1.7's taller outline, and the top's router leaves 2
  violations, whose cause was not read.
- The lockup count of the final netlist was not read; the count of 288 is
  that of the stitch.
- ``make ci-checks`` ran on L51: every own check passes but
  ``clock_balance``. The correlation checks, the views' read-back, the
  current density and the port equivalence on the final build were not run
  (port equivalence ran on the RTL).
- The integration notes still give the insertion delay of release 2.0.
