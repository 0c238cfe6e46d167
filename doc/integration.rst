.. ===========================================================================
.. integration.rst  Notes for placing the block in the modem top
.. ===========================================================================

LUGO-RAKE integration notes
###########################

LUGO-RAKE is the resampling finger tracker of the modem's WCDMA receiver. It
is delivered to the modem top as one hard block with its own clock trees,
power grid and scan chains. Its ports and registers are specified in the
LUGO-RAKE interface document, and its floorplan and clocking in the
LUGO-RAKE specification. The figures below are those of layout run L56,
of its sign-off run from a clean checkout, and of the views built from its
final database (run records R25 to R28), as each row names. L56 is
release 2.1's block with the tracker's reference mend, estimates from the
fitted wire RC and a reworked clock tree, on no release yet. Release 2.0 put local clock gates under the root gates of release
1.7, and its smaller cell area shrank the outline at 1.2:1 from 2710 x 2240
to 2655 x 2195 um; release 2.1 keeps that outline and its pins and reworks
the clock tree. Every pin keeps its edge and its order along the edge of
release 1.7; its place moved with the interface spans, as the tables below
give. The block is not signed off on L56: sign-off ends SIGNOFF OPEN on the
mutant bar alone (signoff/pending).

.. sectnum::

Hand-off views
==============

``make views`` builds the views from the final database into
``build/layout/views/``. None of them is kept in the repository. The
following table lists them.

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
lugo_rake.gds                      final GDS with the SRAM layouts merged, the one that DRC
                                   and LVS passed (a link to the final stage's file)
lugo_rake.lef                      abstract: size, pins, obstructions
lugo_rake.slow.lib                 timing model at ss_100C_1v60
lugo_rake.typical.lib              timing model at tt_025C_1v80
lugo_rake.fast.lib                 timing model at ff_n40C_1v95
lugo_rake.v                        netlist without physical-only cells
lugo_rake.physical.v               netlist with fill, tap, decap and diode cells and supplies
lugo_rake.slow.spef                parasitics extracted with the kit's maximum rules
lugo_rake.typical.spef             parasitics extracted with the kit's nominal rules
lugo_rake.fast.spef                parasitics extracted with the kit's minimum rules
lugo_rake.func.sdc                 func mode constraints, written out with each port budget's
                                   reference pin resolved
lugo_rake.shift.sdc                shift mode constraints, written out in the same way
=================================  ===========================================================

Each timing model is written in a session of its own, with only its corner
loaded, from the extracted final timing and from the func constraints
without ``set_driving_cell``, so that no port driver is counted into its
arcs, and with each input of a gate timed on its own, as sign-off's timer
times it. ``make views_check`` reads every view back in the layout tool and in
the timer, and ``make views_arcs`` compares the models' port arcs with flat
timing of the netlist (run record R09).

Outline and pins
================

The block is a rectangle with its origin at the lower left corner. The
following table gives its outline.

=====================  =================  ==========================
Figure                 Value              Source
=====================  =================  ==========================
Width x height         2655 x 2195 um     layout run L56, LEF SIZE
Area                   5.8277 mm2         sign-off of L56
Aspect                 1.21:1
Cell utilization       57.9% placed       layout run L56
=====================  =================  ==========================

Every signal pin lies on the die edge of its interface. Pins on the north and
south edges are met2 (0.14 x 0.485 um), pins on the west and east edges are
met3 (0.8 x 0.3 um). The following table gives the pins by interface, with
the span that they take along the edge on L50, L52, L53c, L55 and L56 (the same), and on
L41 for release 1.7.

==============  ======  =====  ============================================  ===========================
Interface       Edge    Layer  Pins                                          Span um
==============  ======  =====  ============================================  ===========================
Transceiver     west    met3   rx_data[31:0], rx_valid, sample_clk,          y 1099.2 to 1245.4 (L41: 953.6
                                                                             to 1289.8)
                               sample_rst_n
Host link       north   met2   host_in_data[31:0], host_in_valid,            x 1494.8 to 1659.0
                               host_in_ready, host_out_data[31:0],
                               host_out_valid, host_out_ready, clk, rst_n    (L41: 1490.6 to 1611.2)
Decoder         east    met3   sym_data[31:0], sym_valid, sym_ready          y 1131.2 to 1257.7 (L41:
                                                                             1182.0 to 1299.3)
Test            south   met2   test_mode, scan_en, scan_in[7:0],             x 1490.6 to 1926.7 (L41:
                                                                             1490.6 to 1982.0)
                               scan_out[7:0]
==============  ======  =====  ============================================  ===========================

Every input pin of the abstract carries its antenna gate area and every
output pin its diffusion area, so the top's antenna check counts the
block's side of each net.

Power
=====

The block has one supply pair, VDD and VSS, at 1.8 V. Its grid has met1
rails, met4 straps over the standard-cell regions and horizontal met5 straps
4.8 um wide across the whole die, which also feed the SRAMs' met4 rings. The
supply pins are the two ends of every met5 strap. The following table gives
them.

=====  ======  ======  ================================  ===========================
Net    Layer   Pins    Position                          Size
=====  ======  ======  ================================  ===========================
VDD    met5    158     79 straps, y 40.8 to 2162.4 um    4 x 4.8 um at x 0 and 2651
                       every 27.2 um, west and east end
VSS    met5    160     80 straps, y 27.2 to 2176.0 um    4 x 4.8 um at x 0 and 2651
                       every 27.2 um, west and east end
=====  ======  ======  ================================  ===========================

The top's grid must join every strap at both ends, at the west and the east
edge of the block. Sign-off of L56 fed the supplies at exactly these pins,
with 8 mW for each SRAM, and the block then takes the following share of
the specification's static IR drop limit of 3% per rail.

=====================================  ================================
Figure                                 Value (sign-off of L56)
=====================================  ================================
Static IR drop, worst rail             3.30 mV (0.183%)
Share left to the top's grid           2.82% (50.7 mV) per rail
Block power (estimate)                 184.6 mW
=====================================  ================================

The drops of the two levels add, so the top's own drop, from its supply
sources to the strap ends, must stay within the share left to it. A feed at
one end of each strap only, or at fewer straps, would raise the block's own
drop above the figure here, which was not analysed.

The grid's currents at that power, from the same sign-off run, stay within
the kit's average current limits (``make current_density``, run record
R19). The most loaded parts are the met4 to met5 crossings on the SRAM
rings next to the supply pins, where the sign-off's solver draws each
SRAM's current. The following table gives the worst segment of each kind
on L56 (``make current_density`` on the clean checkout's sign-off run).

=====================  ==========================  ==================
Layer                  Worst current               Share of the limit
=====================  ==========================  ==================
via4 (three cuts)      3.02 mA, 1.01 mA a cut      40%
met4                   2.30 mA/um                  34%
met5                   0.70 mA/um                  7%
=====================  ==========================  ==================

A top that feeds fewer strap ends draws more current through each of them
and must judge the crossings next to its feeds again.

Clocks
======

The block has two clocks, each with its own tree inside the block. The
following table gives the clock ports.

===========  ======  ===========================  =====================================
Port         Edge    Period                       Notes
===========  ======  ===========================  =====================================
clk          north   9.433 ns func, 40 ns shift   core clock, 106 MHz
sample_clk   west    65.104 ns func, 40 ns shift  15.36 MHz, asynchronous to clk
===========  ======  ===========================  =====================================

Every crossing between the two clocks lies inside the block, behind
two-stage synchronizers. The top must treat the clocks as asynchronous.

The timing models give the insertion delay from each clock pin to the
block's registers as the minimum and maximum clock tree path, which a top's
tree builder can balance against. The following table gives them for a
clock edge of 0 ns slew at the pin (views of layout run L56, built from the
trial build whose final DEF the clean checkout of its sign-off run rebuilt
byte for byte), with the
clk minimum period as the period less the worst setup slack of sign-off at
that corner, and sign-off's mean clk arrival at the registers in func mode.

========  ====================  ====================  ==============  ====================
Corner    clk min / max ns      sample_clk min /      clk mean        clk minimum
                                max ns                arrival ns      period ns
========  ====================  ====================  ==============  ====================
slow      4.47 / 5.31           1.23 / 1.37           5.17            9.017
typical   2.45 / 2.88           0.69 / 0.77           2.82            6.821 (estimate)
fast      1.63 / 1.90           0.46 / 0.52           1.85            6.139 (estimate)
========  ====================  ====================  ==============  ====================

The shift mode has the same trees, as every gate is open in shift. At the
typical and fast corners the worst clk path starts or ends at an SRAM, so
the minimum period there rests on the SRAM's typical view.

What moved since release 1.7 (L41: views 4.75 / 5.19 ns at the slow
corner, mean arrival 5.23 ns; sample_clk 1.08 / 1.11 ns):

- The clk mean arrival at the slow corner is 0.06 ns earlier (5.17 ns),
  within the specification's aim of no later, but the view's largest path
  is 0.12 ns later (5.31 ns), which is open in signoff/pending (run record
  R28). The smallest path is 0.28 ns earlier, so the spread of the block's
  clk insertion grew from 0.44 to 0.84 ns; a top that balanced its tree to
  release 1.7 should check its hold margins at the block's ports against
  the new minimum and its setup margins against the new maximum.
- Release 2.0 (L50) had made clk 1.1 ns later (views 5.39 / 6.48 ns, mean
  6.37 ns), release 2.1 (L52) 4.56 / 5.28 ns with a mean of 5.18 ns, L53c
  4.59 / 5.70 ns with a mean of 5.41 ns, and L55 4.66 / 5.54 ns with a mean
  of 5.38 ns.
- The sample_clk tree is about 0.2 ns later than on L41 at the slow corner
  (1.23 / 1.36 against 1.08 / 1.11 ns): the FIFO's storage registers stand
  farther into the die on the smaller outline (run record R24).
- Sign-off's register clock skew is 0.815 ns on L56 (0.941 ns on L55,
  1.007 ns on L53c, 1.099 ns on L52, 1.100 ns on L50).

Resets
======

Each clock has its own active-low reset, asserted asynchronously and
released through a reset synchronizer of its domain. No port accepts a
transfer while the logic behind it is in reset. The following table gives
what each reset does alone.

=============  ================================================================================
Reset          Effect when asserted alone
=============  ================================================================================
rst_n          The core domain is reset. host_in_ready, host_out_valid and sym_valid are low,
               every register returns to its reset value and every finger is unassigned. The
               sample side sees the FIFO emptied and stops writing until the core runs again.
               host_in_ready is low at the first three rising edges of clk after rst_n
               rises and high at the fourth.
sample_rst_n   The sample domain is reset. The core keeps running and the host link answers.
               The core sees the loss of the FIFO handshake as a timeline break and sends a
               LOST report. Writing restarts once the core has seen the sample side leave
               reset.
=============  ================================================================================

In test mode the reset synchronizers pass both reset ports straight through.
The func constraints bound each reset port to the first synchronizer stage
at one core period (9.433 ns) with no hold check, so the top may drive the
resets from any clock or none.

Port budgets
============

Each port has a budget of the clock period, outside the block, taken from
the clock edge at the block's registers (their mean arrival, which the
constraints find from the routed tree). The top's launching and capturing
registers therefore count as clocked at the block's insertion delay, and
the top's tree must be balanced to the block's for the budgets to hold. The
following table gives the budgets of the func mode (ns, minimum and maximum
external delay).

==============================================  ==========  ============  =============
Ports                                           Clock       Input         Output
==============================================  ==========  ============  =============
rx_data[31:0], rx_valid                         sample_clk  0.0 / 29.0
host_in_data[31:0], host_in_valid,              clk         0.0 / 4.2
host_out_ready
host_in_ready, host_out_data[31:0],             clk                       0.0 / 3.8
host_out_valid
sym_ready                                       clk         0.0 / 4.2
sym_data[31:0], sym_valid                       clk                       0.0 / 4.7
test_mode, scan_en, scan_in[7:1]                clk         0.0 / 2.358
scan_out[7:1]                                   clk                       0.0 / 2.358
scan_in[0]                                      sample_clk  0.0 / 16.276
scan_out[0]                                     sample_clk                0.0 / 16.276
==============================================  ==========  ============  =============

In the shift mode every port has 25% of the 40 ns period (0.0 / 10.0 ns),
on sample_clk for rx_data, rx_valid, sample_rst_n, scan_in[0] and
scan_out[0], and on clk for the rest. Both modes assume a
sky130_fd_sc_hd__buf_4 driving every input and 20 fF on every output.

Scan
====

All 15,938 flops of the block stand on eight scan chains. The following
table gives them (chain file of L50, where chain 5 holds 2198).

=======  ===========  ======  ==========  ===========
Chain    Clock        Flops   Input       Output
=======  ===========  ======  ==========  ===========
0        sample_clk   558     scan_in[0]  scan_out[0]
1 to 7   clk          2197    scan_in[n]  scan_out[n]
=======  ===========  ======  ==========  ===========

To shift, the tester holds test_mode and scan_en at 1 and both resets at 1
(inactive), and runs both clocks at 25 MHz. A chain takes scan_in at each
rising edge of its clock, and a bit applied before edge c appears at
scan_out before edge c + L, where L is the chain's length. Lockup latches
stand wherever a chain passes between clock branches (983 in all on L50,
where every local gate starts a branch of its own; 328 on L41), so
the chains hold across the skew between those branches. In function scan_out
is 0.

Keep-outs and routing
=====================

The abstract closes every layer from li1 to met5 over the whole outline,
pins excepted, so the top places no cell and routes no wire over the block.
Inside the block, signals use met1 to met4 and met5 carries only the supply
straps over the whole die, so no layer over the block is free. The SRAMs
stand at least 34 um from the west and east edges and 20 um from the north
and south edges, and these keep-outs are routed by the block's own nets. The
top reaches each signal pin from outside the outline on the pin's layer, and
each supply pin with its met5 at the strap's end.

Trial top
=========

``make views_top`` places the block in a small top built by the router and
times it on the models (run record R12, on the views of layout run L24).
The top's die has a margin of 31.28 um around the block, two steps of the
15.64 um common multiple of the met2 and met3 pitches, so the block's pins
stay on the top's tracks. Each port passes through a buffer of the kit in
the margin. Every one of the 314 top nets was routed to its block pin on
met1 to met4 with no router violation and no open net.

Met5 straps of the top on the block's 27.2 um pitch, carried 4 um over each
strap end, cover all 318 supply pins (324 on release 1.7's outline), and
the router reports no violation at them. The router's own grid check, however, joins a block's pin only
through a via or a port inside the pin's shape, and it takes all pins of one
net as one part. A met5 pin under closed met4 takes neither, so the check
reports every supply pin of the block as unconnected. A top that checks its
grid with this tool must judge the block's supply pins by their geometry.

The top's clocks are created on its clk and sample_clk ports and propagated
into the block's clock pins. Each port budget of the func SDC is taken from
the block's clock pin, with the block's insertion delay added to each input
delay and taken from each output delay. The insertion delay is the middle of
the model's least and greatest clock tree path. The following table gives
the worst slack at the top on the views of L24, of L41, the layout of
release 1.7 (trial top of R12, run again on L41 as in run record R19), and
of L56 (run record R28), whose outline and pin places are release 2.0's.

=========  ==========================  ==========================  ===================================
Corner     Setup ns L24 / L41 / L56    Hold ns L24 / L41 / L56     Insertion delay clk / sample_clk ns
                                                                   (L24)
=========  ==========================  ==========================  ===================================
slow       +0.493 / +0.594 / +0.395    +0.695 / +0.613 / +0.674    5.059 / 1.207
typical    +2.660 / +2.741 / +2.606    +0.311 / +0.275 / +0.302    2.762 / 0.677
fast       +3.507 / +3.557 / +3.460    +0.174 / +0.155 / +0.168    1.818 / 0.458
=========  ==========================  ==========================  ===================================

On L24, each port's slack differs from its flat figure by the delay of the
top's driver, buffer and wires and the derates of its clock path, to within
0.06 ns. The exceptions are the host_in data inputs at the slow corner (up
to 0.11 ns), whose large pin loads take a slow edge from the top's buffer. The scan_out ports have no arc in the func
models and stay unconstrained at the top, and the reset pins are timed for
setup only, as the func SDC cuts their hold.

Caveats
=======

The following points hold for every use of the views.

- The kit gives the SRAM macros a typical Liberty view only. Every corner
  takes it with the SDC's 10% derate, so every figure of a path that starts
  or ends at an SRAM is an estimate. No port of the block has such a path
  (views of L41; not checked again on L50), and the clk minimum periods
  marked above rest on one.
- The models' setup and hold arcs hold the block's 5% derates, while their
  clock-to-output arcs and clock tree paths are nominal. A top that applies
  the block's derates (``set_timing_derate -early 0.95`` and ``-late 1.05``
  on cell and net delays) reproduces the flat timing of the block's ports
  (run record R09). A top without them reads each output about 0.3 ns
  earlier at the slow corner for setup and later for hold than flat timing.
- The written SDC files fix each port budget's reference register pin as the
  timer found it with one corner loaded. Sign-off finds the pin afresh.
