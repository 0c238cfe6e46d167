.. ===========================================================================
.. r07_outline_eco_supply.rst  Outline at 55%, ECO stage, supply feed
.. ===========================================================================

R07 Outline at 55%, ECO stage and supply feed
#############################################

.. sectnum::

Outline and utilization
=======================

At L19 the die was 2760 x 2300 um (6,348,000 um2), above the
specification's outline goal of 6,150,000 um2, and the cells took 50.0% of
the free rows at placement. The per-region table showed where the room was.
The pair strips between the two macros of each sample pair and the channel
between the two sample columns held 25% of their rows, while the middle band
west, where the bound of 60% binds, held 57.7%.

Run L20 took the height out of the pair strips (100 to 70 um, the floorplan
rules ask at least 60) and the width out of the channel between the sample
columns (110 to 80 um, 260 met2 and met4 tracks for about 180 nets, 70% of
them, as the keep-outs allow). The die became 2710 x 2240 um (6,070,400 um2,
aspect 1.21:1). No unit moved: the face-to-face pairs, the order of the data
flow, the pin sides, the keep-outs and the halos are as before, and every
floorplan rule passes. Run L21 repeated the layout from the committed files
on a new machine and gave the same placement to the last figure.

The following table gives the placed utilization per region
(scripts/utilization.tcl on the placed DEF), and the routed figure from the
final DEF.

==================  ==============  ==============  ==============
Region              L19 placed      L21 placed      L21 routed
==================  ==============  ==============  ==============
sample columns      25.3%           32.0%           35.9%
middle band west    57.7%           60.7%           64.7%
finger field        55.1%           59.9%           63.8%
middle band east    53.2%           60.1%           63.2%
deskew column       40.3%           55.5%           58.3%
total               50.0%           56.8%           60.6%
free rows           2,464,938 um2   2,172,972 um2   2,172,972 um2
==================  ==============  ==============  ==============

The per-region bound of 60% was the flow's guard for routability, not a
requirement. It was judged by global route, detailed route and timing at
L21. The last global route ends with no overflow on any layer (its final
congestion report reads 0 / 0 / 0 on met1 to met4, at 24.7, 38.3, 41.8 and
29.0% of the tracks), after 63 tracks of overflow on its first pass. Its
tightest tile, at (649, 1711) um in the middle band west, is at 120% of what
detailed routing can fill, and 4.3% of the die is above 100%. Detailed route
ends with no marker, and the routed regions reach 63 to 65%, under the 68%
that routed clean on this kit. The guard now stands at 62% per region at
placement, the figure that routed clean here, and the total at 55 to 60%.

L20's last global route left 2 tracks of overflow at the corner of the deskew
column and the middle band east, as L19 did, and detailed routing closed
them with no marker. L21, the same files on the replacement machine, gave a
slightly different tree and repair and ended global route with none. The
following table compares the timing of the runs.

==========================  ==========  ==========  ==========
Figure                      L19         L20         L21
==========================  ==========  ==========  ==========
placement, setup ns         \-          +0.748      +0.748
after the tree, setup ns    \-          +0.350      +0.333
after the tree, hold ns     \-          +0.105      +0.105
global route, setup ns      \-          +0.219      +0.364
global route, hold ns       \-          +0.102      +0.108
final, setup ns (flow)      +0.417      +0.481      +0.514
final, hold ns (flow)       +0.098      +0.095      +0.095
sign-off setup ns (func)    +0.443      \-          +0.434
sign-off hold ns            +0.097      \-          +0.093
==========================  ==========  ==========  ==========

L20 ran on a machine that was later replaced, and its databases and logs went
with it. Its figures here were read from its logs at the time. L21's sign-off
run (every layout check, see Sign-off of L21 below) passes the outline goal:

.. code-block:: text

   die_area_um2: pass, 6.0704e+06 (at most 6.15e+06)

ECO stage
=========

The flow had no stage that repaired the routed database. The ECO stage
(flow/lib/eco.tcl, with the block's levels in flow/lugo_rake/eco.tcl) runs
between routing and the final stage. It extracts both corners, counts setup,
hold, slew and capacitance violations, and only where one is found runs the
repair for it, legalizes the new and resized cells with every other cell
locked, takes up the wires of every net whose pins changed or whose cells
moved, routes them incrementally, repairs antennas again and extracts again,
for at most two rounds.

On its first run (L20) it found five slew violations, four of them 0.68 ns
against the 0.5 ns limit at the B2 pins of four cells on one net:

.. code-block:: text

   eco before setup   0.487 ns  hold   0.095 ns  slew 5  capacitance 0
   _127052_/B2                             0.50    0.68   -0.18 (VIOLATED)

The first version then ran every repair once the stage was triggered.
Slew repair resized 3 cells and added 4 buffers, and hold repair, with 95 ps
of hold slack left, added 64 buffers on nets that it had estimated afresh,
so 83 cells changed and 16 nets were rerouted. Each repair now runs only on
its own violation. On L21 the same five violations took 3 resized cells and 4
buffers, 15 cells changed or moved and 11 nets rerouted:

.. code-block:: text

   eco round 1: 15 cells added, resized or moved; 11 nets taken up
   eco round 1 setup   0.487 ns  hold   0.095 ns  slew 0  capacitance 0
   antenna nets 0

The incremental detailed route left 30 markers after its first pass and none
at its end.

Supply feed and IR drop
=======================

Sign-off fed each supply over its whole met5 straps, which were the pins,
so its 0.054% (L19) showed only the drop below met5. The modem top joins the
block at the west and east ends of the met5 straps, as the integration notes
state. The power grid script now cuts each strap's pin to 4 um at either end
(162 pin shapes per net), and sign-off feeds the supplies there. At L21, with
the SRAMs at 8 mW each:

.. code-block:: text

   VDD  Worstcase IR drop: 1.18e-02 V   Percentage drop  : 0.65 %
   VSS  Worstcase IR drop: 1.18e-02 V   Percentage drop  : 0.66 %

The block takes 11.8 mV (0.66%) of the specification's 3% per rail, with its
own met5 included.

SRAM address pin slew
=====================

The exception for the SRAM address and mask pins said that no cell of the
kit meets their 0.04 ns limit. scripts/sram_pin_slew.tcl drives addr0[0] of
the SRAM view at the slow corner, with no wire, from every buffer and
inverter of the kit, at input edges of 0, 0.05 and 0.1 ns:

.. code-block:: text

   best buffer: sky130_fd_sc_hd__buf_12, 0.0567 ns at addr0[0]
   best at input edge 0.05 ns: sky130_fd_sc_hd__clkinv_16, 0.0344 ns at addr0[0]

Only clkinv_16, alone at the pin and from an edge under 0.1 ns (0.0434 ns at
0.1 ns), meets the limit. The exception's reason now gives these figures; the
SDC holds the pins to the block's 0.5 ns.

Sign-off of L21
===============

A sign-off run of every layout check on L21 (synthesized netlist and final
layout saved, ``--only`` all but the function checks) passed 22 checks: size,
structure, antenna, grid, placement, crossings, equiv, parasitics,
electrical, slack (48 of 48), corners, macros, exceptions, clocks,
constrained, sdc, power, routing, ir, lvs, rtl and drc. The goals check
passed the outline and reported an error on bench_chip_cycles, which only
the bench measures and which that run left out.

.. code-block:: text

   figures: synth_cells=90393 die_area_um2=6.0704e+06 cell_area_um2=1.2795e+06
   power_mw=275.83 period_ns=9.433 setup_slack_ns=0.43363 hold_slack_ns=0.093365

The utilization and outline rows left signoff/pending with this run.
