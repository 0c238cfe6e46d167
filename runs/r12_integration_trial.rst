.. ===========================================================================
.. r12_integration_trial.rst  Trial top on the views of layout run L24
.. ===========================================================================

R12 Trial top on the views of L24
#################################

.. sectnum::

Trial top
=========

The views of layout run L24 (run record R09) were used as a modem top
would use them, in a small top that ``make views_top`` builds, routes and
times with the router (``flow/lib/views_top.tcl``). The run read copies of
L24's abstract, timing models and func SDC and of its technology set-up:

.. code-block:: text

   make views_top VIEWS_DIR=<copy of L24's views> TECH_DIR=<copy of L24's set-up> THREADS=4

The top netlist is written by the script from the ports of the slow model.
Module lugo_rake_top has the block's 157 signal ports, and each one passes
through a cell of the kit on its way to the one instance of lugo_rake: the
port buffer of the set-up (sky130_fd_sc_hd__buf_4) for data, and the first
clock tree buffer (sky130_fd_sc_hd__clkbuf_4) for clk and sample_clk. The
top therefore has real drivers and loads on both sides of every block pin.
The netlist is written into the work folder and is not kept.

The die is the block's 2710 x 2240 um with a margin of 31.28 um on every
side, 2772.56 x 2302.56 um in all. The margin was chosen for three reasons.
It is two steps of 15.64 um, the least common multiple of the met2 and met3
pitches, so the block's pins, which lie on the block's own tracks, stay on
the top's tracks. After a core inset of 4.6 um and a halo of 5 um around the
block, the rows beside the block are 21.7 um wide, more than the 14 um tap
distance, so every row piece gets taps. The north margin holds seven rows,
enough for the 70 buffers of the host link beside its 121 um of pins. The
block is placed fixed at (31.28, 31.28) in R0. Each top pin lies on the die
edge facing its block pin, on the same layer and with the same size (rounded
up to 0.01 um to keep its shape on the 5 nm grid). The buffers start halfway
between the two pins and are legalized onto the margin's rows:

.. code-block:: text

   VIEWS_TOP die 2772.56 2302.56 margin 31.28
   VIEWS_TOP cells lugo_rake 1 sky130_fd_sc_hd__clkbuf_4 2 sky130_fd_sc_hd__buf_4 155 sky130_fd_sc_hd__tapvpwrvgnd_1 2628

The whole run, layout and three timing sessions, takes a few seconds.

Routing
=======

Signal nets were routed on met1 to met4 around the block, whose abstract
closes li1 to met5 over its whole outline. The router has no separate pin
access step. It finds the ways into pins as it routes, and it reported none
missing. The router counted the design as routed, and every top net has
wire to its block pin:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   layout: die 2772.56 x 2302.56 um, 314 nets, 0 violations, 0 unrouted,
       block supply pins under the top's met5: VDD 162/162, VSS 162/162

The 314 nets hold 5065 um of wire. The antenna check, which counts the gate
and diffusion areas that the abstract gives for the block's side of each
net, found no violation.

The first attempt put the top pins at the die edge with the block's pin
depth of 0.485 um. Their centres then fell off the 5 nm grid, and the router
left 266 off-grid markers at the north and south pins. The pin sizes are now
rounded up to 0.01 um.

Supplies
========

The top's grid has met1 rails on the buffer rows, met4 straps 1.6 um wide
every 27.6 um in the margins, and met5 straps 1.6 um wide on the block's
own strap pitch of 27.2 um. The grid stops its met5 straps short of the
block, since the abstract closes met5 there, so the script carries each
strap that faces one of the block's supply pins 4 um into the block, over
the pin, at both the west and the east edge (162 feeds of each net). The
first attempt took the grid's offset as that of a strap's lower edge, but
the grid places strap centres, so every feed lay 0.8 um off its pin and the
router reported 328 met5 shorts with the block. With the offset corrected
and feeds only where the integration notes place a supply pin, the router
reports no violation, and every one of the 324 pins lies wholly under a met5
feed of its own net.

The router's own grid check joins every shape of the top's grid and every
buffer and tap cell, but it does not join the block:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [WARNING PSM-0038] Unconnected shape on net VDD at (31.280um, 71.280um) - (35.280um, 72.880um), layer: met5.
   [WARNING PSM-0039] Unconnected instance u_block/VDD at location (1386.280um, 1160.080um).

It reports each of the 162 pin shapes of each net as unconnected, although
a feed of the same net covers it. Two trials on copies of the routed
database showed why. With one met4 to met5 via placed inside one VDD pin
end, or with one top port shape laid over one pin end, the check reported
every VDD shape and the block as joined, all 162 pins at once. The check
therefore joins a block's pin only through a via or a port inside the pin's
shape, never by metal of the same layer over it, and it takes all pins of
one net of the block as one part. A met5 pin can take neither: met5 is the
kit's top metal, and the abstract closes met4 under every pin end. A copy
of the abstract without the met5 obstruction gave the same report, so the
obstruction is not the cause. The router's grid check can therefore show
neither that the block is joined nor which pin is reached, and this part of
the trial was stopped there.

``make views_top`` accepts from the grid check only its reports on the
block's own 324 pin shapes and on u_block's VDD and VSS, and fails on any
other. Each pin is judged instead by the script's geometry check, which
requires the pin to lie wholly inside a met5 shape of the top's own net, and
by the router's DRC, which flags a feed over the block where no pin is. No
via was left in the layout, because a via on the block's met4 would short
whatever the block routes there.

Timing on the models
====================

Each corner was timed in a session of its own, with the kit's library and
the block's model of that corner, on parasitics extracted from the routed
top with the corner's rules (maximum, nominal and minimum). The written func
SDC of the block was applied at the top's ports, which have the block's
names. Its clocks are created on the top's ports clk and sample_clk with the
SDC's periods and uncertainties and are propagated through the top's clock
buffer and wire into the block's clock pin, at which the model's checks and
arcs start. The port budgets' reference pin is a register inside the block,
so each budget is taken from the clock at the block's clock pin
(``-reference_pin u_block/clk`` or ``u_block/sample_clk``), with the block's
insertion delay added to each input delay and taken from each output delay.
The insertion delay is the middle of the model's least and greatest clock tree
path (rising, at the smallest slew of the table). The following table
compares it with the mean clock arrival at the block's registers that the
views sessions of L24 reported.

=========  ==========================  ==============================
Corner     clk ns (model / flat)       sample_clk ns (model / flat)
=========  ==========================  ==============================
slow       5.059 / 5.077               1.207 / 1.207
typical    2.762 / 2.769               0.677 / 0.679
fast       1.818 / 1.828               0.458 / 0.459
=========  ==========================  ==============================

Of the SDC's commands, 478 were applied as written or with the reference pin
replaced. Those left out are the current_design line, three set_max_delay
and two set_false_path commands between the block's own pins and cells,
whose effect is already in the model, and the two derates of the SRAM cells,
which lie inside the block. The reset ports' max delay and hold false path
name only ports and were applied. The following table gives the results
(trial top on the views of L24).

=========  ==========  ==========  =============  ===========================
Corner     Setup ns    Hold ns     Unconstrained  clk at block pin ns (late /
                                   endpoints      early)
=========  ==========  ==========  =============  ===========================
slow       +0.493      +0.695      10             0.334 / 0.303
typical    +2.660      +0.311      10             0.181 / 0.164
fast       +3.507      +0.174      10             0.121 / 0.109
=========  ==========  ==========  =============  ===========================

The worst setup path at the slow corner runs from sym_ready, the worst hold
path from rx_data[27]. The unconstrained endpoints are the same at every
corner. The eight scan_out ports have no arc in the func models, because
scan_out is held at 0 in the func mode, and the timer warns of it when it
reads them. The block pins rst_n and sample_rst_n have setup checks in the
models, bounded by the SDC's 9.433 ns max delay from the reset ports, whose
hold the SDC cuts. Inside the block these ends are recovery and removal
checks, which the check of unconstrained endpoints skips. The script lists
both kinds and fails on any other unconstrained endpoint.

Ports against flat timing
=========================

The following table compares the slack of a few ports of each interface at
the slow corner with the block's own port slack in flat timing of L24. The
flat figure is the port's slack behind the arcs of R09 (flat netlist, L24's
SPEF, the written func SDC without port driver, zero budgets), moved by the
same budget and insertion delay as at the top. The top delay is that of the
path between the top port and the block pin, with the SDC's driving cell,
the top's buffer and both wires. Expected is the difference that the top
delay and the derates of the top's clock path give.

=================  ======  ========  ========  ==========  =========  ==========
Port               Check   Top ns    Flat ns   Difference  Top delay  Expected
=================  ======  ========  ========  ==========  =========  ==========
rx_data[0]         setup   33.709    33.992    -0.283      0.249      -0.276
rx_data[0]         hold    0.741     0.581     +0.159      0.180      +0.153
rx_valid           hold    1.223     1.072     +0.152      0.175      +0.148
host_in_data[0]    setup   2.565     3.048     -0.484      0.397      -0.429
host_in_data[0]    hold    1.328     0.859     +0.469      0.400      +0.368
host_in_valid      setup   0.592     0.854     -0.262      0.248      -0.280
host_out_data[24]  setup   3.418     3.743     -0.325      0.291      -0.291
host_out_data[24]  hold    1.116     0.867     +0.248      0.234      +0.234
sym_ready          setup   0.493     0.757     -0.264      0.250      -0.281
sym_data[0]        setup   2.308     2.585     -0.277      0.256      -0.256
sym_valid          hold    1.383     1.134     +0.249      0.234      +0.234
scan_in[1]         setup   4.313     4.574     -0.261      0.248      -0.280
=================  ======  ========  ========  ==========  =========  ==========

An input's setup slack at the top is smaller than the flat one by the top
delay, and its hold slack larger by it. The derates also spread the top's
clock path between its late and early arrival (0.032 ns at slow), and a
budget taken from a pin keeps that spread, which clock reconvergence
pessimism removal takes out only between two registers. It costs an input
0.032 ns at slow both ways. An output's slack moves by its top delay alone.

Over all 286 port checks the difference lies within 0.042 ns of the
expected value at the typical corner and within 0.022 ns at the fast one. At
the slow corner it lies within 0.06 ns for every port but the host_in data
inputs, whose worst is host_in_data[3] hold at 0.110 ns above the expected
value. The model gives several of those pins the load of the block's
internal wire (0.088 pF on host_in_data[3], against 0.023 pF at most on the
other inputs), so the top's buffer reaches them with a slew of about 0.33 ns
at slow, and the model's setup and hold tables take that slew, while the flat
arcs were taken with an ideal edge at the block's port. The outputs differ
by up to 0.06 ns at slow for the same kind of reason: the clock buffer
gives the block's clock pin a slew of 0.151 ns, and each output drives the
top's wire and buffer instead of the SDC's 20 fF. Each difference is
therefore caused by the top's wires and buffers.

Bad inputs
==========

The run was repeated on three copies of the views, and each failed with
exit status 2 from make. In the first, the abstract lost sym_valid. In the
second, the west end of the VSS strap at 1087.2 um was moved 6.8 um up in
the abstract, between two straps. In the third, the typical model was
missing:

.. code-block:: text

   views_top: FAIL 10 problems, the first: layout: port sym_valid of the timing model has no pin in the abstract
   views_top: FAIL 2 problems, the first: layout: VSS pin of the block on met5 at (0.00, 1094.00) is not under a met5 shape of the top
   views_top: FAIL 2 problems, the first: typical: the router session ended with status 1

In the first, global routing then stopped on the port without a pin
(GRT-0042) and every later step lacked the database. In the second, the
router also flagged the feed left over the block's obstruction as a short.
The grid check did not notice the moved pin, as the section on supplies
explains.

Views of L25
============

Layout run L25, the layout of release 1.1 (run record R13), was tried the
same way in its own build folder, with ``make views_top THREADS=4`` after
``make views``. Routing, supplies and the list of unconstrained endpoints
came out as on L24:

.. code-block:: text

   layout: die 2772.56 x 2302.56 um, 314 nets, 0 violations, 0 unrouted, block supply pins under the top's met5: VDD 162/162, VSS 162/162
   layout grid check: 324 of 324 block supply pins not joined by the router's check (met5 pins), each judged by geometry
   slow: worst setup 0.364 ns, hold 0.666 ns, 10 unconstrained endpoints (10 from the model and SDC)
   typical: worst setup 2.574 ns, hold 0.303 ns, 10 unconstrained endpoints (10 from the model and SDC)
   fast: worst setup 3.479 ns, hold 0.170 ns, 10 unconstrained endpoints (10 from the model and SDC)
   views_top: PASS

The ports were not compared with flat timing on L25.

Not checked
===========

The trial covers the func mode only, like the models. The grid check could
not show that the block's supply pins are reached, and the static IR drop of
the top's grid was not analysed. The top was neither checked by DRC and LVS
on its GDS nor merged with the block's GDS. The top's clocks were not
balanced against the block's insertion delay, which the port budgets assume.
Only the R0 orientation of the block and one margin were tried. Crosstalk
was not analysed. The flat figures of the comparison come from R09's run of
the arcs, not from sign-off, and rest on the insertion delay of the model
rather than on the reference register that sign-off finds afresh. Every
figure of a path that starts or ends at an SRAM is an estimate, but no port
has such a path.
