.. ===========================================================================
.. r09_views.rst  Hand-off views of layout run L21 and their read-back
.. ===========================================================================

R09 Hand-off views of L21
#########################

.. sectnum::

Views
=====

``make views`` built every view from L21's final database in six sessions of
the router, one for each corner's SPEF and Liberty, one for each mode's SDC
and one for the LEF abstract and the two netlists. The GDS is a link to the
final stage's file. The run took 58 s at 4 threads. Each corner's session
reads the func constraints from a copy without the ``set_driving_cell``
line, and reports whether any port or the worst clk path reaches an SRAM:

.. code-block:: text

   model constraints: build/layout/views/model_sdc/func.sdc, 1 set_driving_cell lines left out
   ports with a path to or from an SRAM: 0
   worst clk path through an SRAM: 0          (slow; 1 at typical and fast)

Each Liberty file carries this finding as its library comment, and marks as
estimates every figure that rests on the SRAMs' typical view.

The abstract is written with OpenROAD's ``-bloat_occupied_layers``, which
closes li1 to met5 over the whole outline and keeps every pin, so no option
of the router alone is needed. The supply pins stay as the power grid
script cut them, 4 um at both ends of each met5 strap.

In this checkout a plain ``make views`` would have rebuilt the technology
set-up, synthesis and the whole layout, for three reasons. The technology
stamp sums the list of ``generate.tcl --inputs``, which names
``flow/tech/rc_fit.tcl`` by its absolute path, so the stamp differs in every
checkout at another path. A rebuilt ``kit.tcl`` holds absolute paths of its
build folder, so it differs too, and every stage stamp then changes. The
layout stamps take ``TECH_FILES`` when make reads ``flow/stages.mk``, before
the technology stage has run, so the stamps of a first build hold no
technology file and those of the next build do. The views were therefore
built with make's ``-o`` on the final stamp, database and GDS and on the
tech and synth targets, so that only the view rules ran. The flow now
stamps the layout on the technology set-up's own stamp and lists
``rc_fit.tcl`` relative to the checkout; ``kit.tcl`` still holds absolute
paths, so a checkout at another path reruns synthesis, whose netlist then
leaves the layout stamps as they are.

Read-back
=========

``make views_check`` reads each view with the tools that a top uses. The
following table lists what it reads and what it requires.

=======================  ====================  ==============================================
View                     Tool                  Requirement
=======================  ====================  ==============================================
LEF with Liberty         layout tool           size equals the final DEF's die, every signal
                                               pin on its planned edge and layer, VDD and VSS
                                               on met5 at both strap ends, obstructions on
                                               met1 to met4, a holder links every port
Liberty, each corner     timer                 one library with every port of the netlist,
                                               setup and hold or clock-to-output arcs on every
                                               budgeted port, the estimate note
Netlists                 layout tool           both link to the kit's LEF and Liberty with the
                                               same ports and logic cells, fill only in the
                                               physical one
SDC, each mode           timer                 reads against the logic netlist with no warning
SPEF, each corner        timer                 reads onto the physical netlist with no warning
GDS                      KLayout               one top cell of the die's size, 12 SRAM layouts
                                               merged, every pin shape on drawn metal
=======================  ====================  ==============================================

Any error, any warning outside a short list with reasons, a missing view, a
time-out or a script that does not reach its end fails the check. On L21's
views it passed:

.. code-block:: text

   abstract: VDD 162 shapes on met5, 81 west and 81 east, 4.0 um deep
   abstract: obstructions on li1, met1, met2, met3, met4, met5, nwell, pwell
   layout physical netlist: 327006 instances of 237 masters
   gds: 12 instances of sky130_sram_2kbyte_1rw1r_32x512_8, 39 layers drawn in it
   timer flat slow: lugo_rake.slow.spef read, worst setup 0.379 ns, hold 0.473 ns
   timer flat fast: lugo_rake.fast.spef read, worst setup 2.917 ns, hold 0.097 ns
   views_check: PASS

The check was run once on each of three bad copies of the views, and failed
on each, with exit status 1. In the first, sym_valid's pin was moved to met2
in the LEF. In the second, the typical Liberty lost its sym_ready pin. In the
third, the logic netlist was cut off halfway:

.. code-block:: text

   views_check: FAIL 1 problems, the first: abstract: pin sym_valid on met2 at
       (2709.2, 1298.99) (2710.0, 1299.29), planned on met3 at the east edge
   views_check: FAIL layout_abstract: [WARNING STA-1110] cell lugo_rake_slow/lugo_rake
       port sym_ready not found in cell lugo_rake_typical/lugo_rake.
   views_check: FAIL layout_netlist: [ERROR STA-0171] .../lugo_rake.v line 334683,
       syntax error

Models against flat timing
==========================

``make views_arcs`` times every port twice at each corner with zero port
budgets, so that each slack gives an arc: once in the timer on the flat
physical netlist with the corner's SPEF and the written func SDC without its
port driver, and once on the model in a holder with the same clocks,
uncertainty, port loads and derates. It fails where a model arc is more than
10 ps optimistic or 30 ps pessimistic against flat timing.

The first comparison left the derates out of the holder, and every
clock-to-output arc was about 0.3 ns off at the slow corner, late arcs short
and early arcs long. The models' setup and hold arcs hold the block's 5%
derates, while their delay arcs and clock tree paths are nominal and take
the derates of the top that reads them. With the func SDC's derates on cell
and net delays in the holder, as a top would set them, the arcs agree. The
following table gives the change at the slow corner (model minus flat).

=====================  ======================  ==============  ==============
Port                   Arc                     Before ps       After ps
=====================  ======================  ==============  ==============
host_out_data[24]      clock-to-output late    -329.2          +4.6
host_out_data[24]      clock-to-output early   +323.7          -0.2
sym_valid              clock-to-output late    -304.8          +3.9
sym_valid              clock-to-output early   +303.8          +0.4
=====================  ======================  ==============  ==============

The following table gives a few ports of each interface at the three
corners, in ns (model, then flat). A setup or hold arc is the time that the
data must be stable before or after the clock edge at the block's pin, a
clock-to-output arc the time from that edge to the output.

=================  ======================  ===============  ===============  ===============
Port               Arc                     slow             typical          fast
=================  ======================  ===============  ===============  ===============
rx_data[0]         setup                   0.606 / 0.606    0.256 / 0.256    0.098 / 0.098
rx_valid           hold                    -0.074 / -0.073  0.044 / 0.044    0.064 / 0.064
host_in_data[0]    setup                   -2.327 / -2.327  -1.397 / -1.397  -0.975 / -0.975
host_in_valid      hold                    3.673 / 3.646    2.045 / 2.029    1.372 / 1.372
host_out_data[24]  clock-to-output late    7.008 / 7.004    3.746 / 3.741    2.455 / 2.453
host_out_data[24]  clock-to-output early   6.155 / 6.155    3.317 / 3.317    2.178 / 2.178
sym_ready          setup                   -1.225 / -1.226  -0.763 / -0.765  -0.583 / -0.584
sym_data[0]        clock-to-output late    6.599 / 6.595    3.545 / 3.544    2.324 / 2.323
scan_in[1]         setup                   -3.188 / -3.188  -1.786 / -1.785  -1.202 / -1.201
=================  ======================  ===============  ===============  ===============

Of the 286 arcs at each corner, all lie within 6.2 ps of flat timing but the
hold arc of host_in_valid, which the model gives 26.8 ps (slow) and 15.4 ps
(typical) longer than flat timing, on the safe side. Its cause was not
found. On a copy of the fast model whose sym_ready setup tables were
lowered by 50 ps, the comparison failed as it must:

.. code-block:: text

   views_arcs: FAIL 1 problems, the first: fast: sym_ready setup model -0.633 ns, flat -0.584 ns

Not checked
===========

The views were read back but not used by a top: no router reached the pins
through the abstract, and no top was timed on the models. The models cover
the func mode only. The written SDC files fix each port budget's reference
pin as a session with one corner loaded found it (a finger register), while
the final stage, with both corners loaded, took a register of the read
sequencer. The func setup slack reads 0.379 ns with the written SDC, on a
path from host_out_ready, against 0.514 ns in the final stage and 0.434 ns
in sign-off of L21, so the port budgets' figures depend on that choice. The
physical netlist was not compared with the GDS by LVS here, since sign-off
of L21 ran LVS on the same GDS.

Views of L24
============

The views were built again from layout run L24, the release layout (L23
with the ECO stage's limit repair on constant nets), by ``make views`` at
8 threads, and read back and compared with flat timing as above:

.. code-block:: text

   timer flat slow: lugo_rake.slow.spef read, worst setup 0.377 ns, hold 0.502 ns
   timer flat typical: lugo_rake.typical.spef read, worst setup 2.381 ns, hold 0.223 ns
   timer flat fast: lugo_rake.fast.spef read, worst setup 2.959 ns, hold 0.115 ns
   views_check: PASS
   slow     sym_ready          hold                       3.682     3.664     17.5
   views_arcs: PASS

All 286 arcs of each corner lie within 17.5 ps (slow), 5.1 ps (typical) and
2.0 ps (fast) of flat timing, the largest being the model's pessimistic
sym_ready hold at slow. ``make views_arcs`` took 29 minutes at 8 threads,
most of it in the system, and stays out of ``make checks``.

Views of L27
============

The views of layout run L27, the layout of release 1.1 (run record R13),
were built by ``make checks THREADS=4``, which reads them back, and then
compared with flat timing by ``make views_arcs THREADS=4``. The read-back
passes, and the comparison fails on one arc:

.. code-block:: text

   timer flat slow: lugo_rake.slow.spef read, worst setup 0.141 ns, hold 0.486 ns
   timer flat typical: lugo_rake.typical.spef read, worst setup 2.534 ns, hold 0.186 ns
   timer flat fast: lugo_rake.fast.spef read, worst setup 3.190 ns, hold 0.088 ns
   views_check: PASS
   slow     host_out_ready     hold                       3.436     3.380     56.0
   typical  host_out_ready     hold                       1.907     1.887     19.7
   views_arcs: FAIL 1 problems, the first: slow: host_out_ready hold model 3.436 ns, flat 3.380 ns

The model asks host_out_ready to hold 56 ps longer after clk than flat
timing does at the slow corner, which is on the safe side for the top but
beyond the check's allowance of 30 ps for pessimism. Every other arc lies
within 19.7 ps (typical) and 6.0 ps (fast). The model's value is the fall
constraint of its hold table at zero slew (3.43625 ns). The flat path runs
from the port through two hold buffers to ``u_host_link.host_out_valid``,
whose capture clock arrives at 4.790 ns behind a clock buffer with a
0.411 ns output slew; no clock reconvergence credit applies to it. Why the
model writer comes out 56 ps higher was not found. The check stays failing
and is listed in ``signoff/pending``.

Gate inputs timed one by one (views of L27 again)
=================================================

The hold path of host_out_ready was timed once more in the router, on the
final database of L27 with the slow SPEF and the model constraints, and in
the timer, on the physical netlist with the same SPEF. The router's worst
falling path ended at ``u_host_link.reply_read_pointer[0]`` with a slack of
-3.486 ns, which is the model's 3.436 ns plus the 0.05 ns hold uncertainty.
The timer reached the same register 78 ps later, and the difference lay in
one gate:

.. code-block:: text

   router   _094011_/Y (sky130_fd_sc_hd__o22ai_1)   0.0976 ns   rising, from B2
   timer    _094011_/Y (sky130_fd_sc_hd__o22ai_1)   0.1753 ns   rising, from B2

Both inputs A2 and B2 of the gate are driven from host_out_ready's net. In
both tools the delay calculation of the arc from B2 takes 0.1845 ns from the
cell's table (0.1753 ns with the 5% early derate), and the router then takes
82 ps off it, since it times inputs that carry one signal as switching
together (its report, in the tool set-up's log excerpts). Sign-off's timer, like the timer of the
check, times each input on its own. The hold arc that the router's model
writer derives thus asks 56 ps more than flat timing does.

The Liberty sessions now time each input of a gate on its own
(``gate_inputs_one_by_one`` in ``flow/lib/views.tcl``, whose router
command lies in the tool set-up). With the views rebuilt from L27 by ``make
views THREADS=8`` (5 minutes), the slow model gives host_out_ready a hold
arc of 3.381 ns (rise 3.291 ns), and no other hold or setup value of the
slow model moved by more than 5.1 ps. ``make views_arcs THREADS=8`` then
passed:

.. code-block:: text

   arcs slow: 286 arcs compared, largest difference 5.1 ps
   arcs typical: 286 arcs compared, largest difference 2.7 ps
   arcs fast: 286 arcs compared, largest difference 2.1 ps
   views_arcs: PASS

``make views_top THREADS=8`` on these views passed with the same figures
as before (slow setup +0.364, hold +0.667 ns; fast hold +0.170 ns). The
check had failed on this arc before the change, as the record above shows.

Views of L29
============

The views of layout run L29, the layout of release 1.2 (run record R14),
were built by ``make checks THREADS=4`` with the gate inputs timed one by
one, read back (``views_check: PASS``), and compared with flat timing by
``make views_arcs THREADS=8``, which passed with every arc within 5.2 ps
(slow), 2.5 ps (typical) and 2.1 ps (fast). The slow model gives a clk
minimum period of 9.135 ns, the typical 4.874 ns and the fast 3.336 ns, the
last resting on an SRAM path.
