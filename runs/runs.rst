.. ===========================================================================
.. runs.rst  Table of flow runs
.. ===========================================================================

LUGO-RAKE runs
##############

Each row is one run of the flow that decided something. Setup slack is at
ss_100C_1v60 and hold at ff_n40C_1v95, both with the SDC's 5% derates and
0.28/0.05 ns uncertainty; before the final stage they are on estimated wires,
at the final stage on OpenRCX extraction with the kit's rules. Overflow is
global-route overflow in tracks, DRC the router's own markers, and area the
standard-cell utilization (scripts/utilization.tcl) at placement unless
marked routed. The records named in the last column give the paths, the
cause and the fix.

====  ========  ============  =========  ========  ========  ========  =====  ============  ====================
Run   Cells     Stage         WNS ns     TNS ns    Hold ns   Overflow  DRC    Area          Record
====  ========  ============  =========  ========  ========  ========  =====  ============  ====================
S1    88,492    synthesis     -1.27                                            882,312 um2   r01_trial_synthesis
L1    88,492    place         -0.038     -0.038                                49.6%         r02_placement
L2    88,492    place         +0.655     0                                     49.8%         r02_placement
L2    88,492    cts           +0.398     0         +0.102                                    r02_placement
L3    88,492    global route  -0.241     -0.663    +0.101    6989                            r03_routing
L4    88,492    global route  +0.299     0         +0.126    136                             r03_routing
L5    88,492    final         +0.539     0         +0.101    4         0                     r03_routing
L6    88,997    final         +0.663     0         +0.099    1         0                     r03_routing
L7    89,973    final         +0.380     0         +0.077    34        0                     r03_routing
L10   89,973    final         +0.493     0         +0.102    0         0                     r04_signoff_repairs
L11   89,973    final         +0.308     0         +0.088    0         0      77% (macros)  r04_signoff_repairs
L12   89,896    final         +0.565     0         +0.092    0         0      52.9% routed  r04_signoff_repairs
L13   89,896    final         +0.369     0         +0.097    0         0      52.2% routed  r05_scan
L15   90,405    final         +0.457     0         +0.099    2         0                    r06_signoff_and_freeze
L17   90,405    final         +0.443     0         +0.108    2         0      50.0%         r06_signoff_and_freeze
L18   90,405    final         +0.440     0         +0.107    2         0      53.4% routed  r06_signoff_and_freeze
L19   90,405    final         +0.417     0         +0.098    1         0      53.6% routed  r06_signoff_and_freeze
L20   90,405    final         +0.481     0         +0.095    2         0      56.8%         r07_outline_eco_supply
L21   90,405    final         +0.514     0         +0.095    0         0      60.6% routed  r07_outline_eco_supply
L19b  90,405    final         +0.417     0         +0.098    0         0                    r08_wire_fit
L22   90,906    final         +0.414     0         +0.105    0         0                    r08_wire_fit
L23   90,906    final         +0.377     0         +0.108    0         0      58.0%         r08_wire_fit
L24   90,906    final         +0.377     0         +0.108    0         0      58.0%         r11_release
L25   90,906    final         +0.137     0         +0.088    0         0      57.2%         r13_estimate_rules
L26   90,906    final         +0.082     0         +0.111    0         0                    r13_estimate_rules
L27   90,906    final         +0.137     0         +0.088    0         0      57.2%         r13_estimate_rules
L28   90,906    final         +0.298     0         +0.103    0         0      57.2%         r14_clock_layers
L29   90,906    final         +0.298     0         +0.103    0         0      57.2%         r14_clock_layers
L30   90,906    global route  +0.138     0         +0.110    0         75784                 r15_layer_swaps
L30b  90,906    final         +0.214     0         +0.105    0         0                    r15_layer_swaps
L30c  90,906    final         -0.004               +0.084    0         0                    r15_layer_swaps
L30d  90,906    final         +0.322     0         +0.106                                   r15_layer_swaps
L30e  90,906    final         +0.107     0         +0.112    0         0                    r15_layer_swaps
L31   90,906    final         +0.467     0         +0.112    0         0                    r16_slew_limits
L32   90,906    final         -2.012               +0.111    0                              r16_slew_limits
L33   90,906    final         +0.311     0         +0.110    0         0                    r16_slew_limits
L34   90,906    final         +0.176     0         +0.105    0         0      57.2%         r16_slew_limits
L35   90,906    final         +0.171     0         +0.112    1         0                    r17_layer_pairs
L36   90,906    final         +0.372     0         +0.114              0                    r17_layer_pairs
L37   90,906    final         +0.172     0         +0.110    0         0                    r17_layer_pairs
L38   90,906    final         +0.066     0         +0.107              0                    r17_layer_pairs
L39   90,906    final         +0.399     0         +0.111    0         0      57.2%         r17_layer_pairs
L40a  90,906    cts                                                                         r18_clock_branches
L40b  90,906    cts           +0.292     0         +0.110                                   r18_clock_branches
L40c  90,906    final         +0.364     0         +0.111    0         0                    r18_clock_branches
L40d  90,906    final         +0.082     0         +0.087    0         0                    r18_clock_branches
L40e  90,906    final         +0.407     0         +0.112    0         0                    r18_clock_branches
L40f  90,906    final         +0.292     0         +0.114    0         0                    r18_clock_branches
L40g  90,906    final         +0.187     0         +0.111    0         0                    r18_clock_branches
L40h  90,906    final         +0.619     0         +0.113    0         0                    r18_clock_branches
L40   90,906    final         +0.461     0         +0.112    0         0      57.2%         r18_clock_branches
L41   90,906    final         +0.231     0         +0.105    0         0      57.2%         r19_supply_current
L42   82,548    final         +0.327     0         +0.097                                   r22_local_clock_gates
L43   73,350    final         +0.137     0         +0.102                                   r22_local_clock_gates
L44   73,350    final         +0.189     0         +0.101                                   r22_local_clock_gates
L45   73,557    final         -0.080     -0.080    +0.097                                   r22_local_clock_gates
L46   73,557    cts                                                                         r22_local_clock_gates
L47   73,557    final         +0.085     0         +0.094              0      50.1%         r22_local_clock_gates
L48   73,557    final         +0.018     0         +0.101                     55.9%         r22_local_clock_gates
L49   73,557    final         +0.229     0         +0.103              0      55.9%         r22_local_clock_gates
L49a  73,557    final         -0.110     -0.110    +0.096                                   r22_local_clock_gates
L50   73,557    final         +0.103     0         +0.097                     55.9%         r22_local_clock_gates
L51   72,919    final         +0.071     0         +0.093                                   r24_clock_trunk
L52   72,907    final         +0.347     0         +0.094    2474      0      55.4%         r25_release_2_1
L53a  75,236    final         +0.280                                                        r26_reference_and_wire_fit
L53   74,142    final         +0.074                                                        r26_reference_and_wire_fit
L53b  74,617    final         +0.345                                          54.99%        r26_reference_and_wire_fit
L54   74,512    final         +0.049                                                        r26_reference_and_wire_fit
L53c  74,617    final         +0.475     0         +0.087               0      54.99%        r26_reference_and_wire_fit
L55a  76,082    final         +0.688     0         +0.083                      57.9%         r27_placed_estimate_and_tree
L55b  76,082    final         +0.472     0         +0.095                      57.9%         r27_placed_estimate_and_tree
L55c  76,082    final         +0.301     0         +0.049                      57.9%         r27_placed_estimate_and_tree
L55d  76,082    final         +0.228     0         +0.047                      57.9%         r27_placed_estimate_and_tree
L55e  76,082    final         +0.528     0         +0.048                      57.9%         r27_placed_estimate_and_tree
L55   76,082    final         +0.346     0         +0.059    2054      0      57.9%         r27_placed_estimate_and_tree
L56a            final         +0.358     0         +0.040                                    r28_clock_feed_split_balance
L56b            final         +0.101     0         +0.059                                    r28_clock_feed_split_balance
L56c            final                                                                        r28_clock_feed_split_balance
L56d  76,082    final         +0.400     0         +0.067                      57.9%         r28_clock_feed_split_balance
L56e  76,082    final         +0.268     0         +0.071                      57.9%         r28_clock_feed_split_balance
L56f  76,082    final         +0.492     0         +0.083                      57.9%         r28_clock_feed_split_balance
L56g  76,082    final         +0.410     0         +0.040                      57.9%         r28_clock_feed_split_balance
L56   76,082    final         +0.416     0         +0.043                      57.9%         r28_clock_feed_split_balance
====  ========  ============  =========  ========  ========  ========  =====  ============  ====================

The sign-off runs are recorded in r06_signoff_and_freeze, and the RC fit in
doc/correlation.rst. L19b rebuilds L19's commit as the check layout of the
fit, and L22 and L23 are the first layouts with the fitted RC. The mutant
runs M0 to M2 are recorded in r10_mutants, and the hand-off views of L23 in
r09_views. L15 to L19 kept 1 or 2 tracks of global-route overflow,
which detailed routing closed with no marker. Every run up to L21 ran the
flow at 8 threads; a run through the final stage took 3.5 minutes without
scan and 7.5 with it, and a fresh checkout rebuilt L19's final DEF byte for
byte. L19b ran at 4 threads, L22 at 4 and at 8 with the same final DEF, and
L23 and L24 at 8 in about 5 minutes. L24 is L23 with the ECO stage's
limit repair on constant nets, and the layout of release 1.0 (r11_release).
L25 estimates wires from the kit's extraction rules in every stage, L26
adds clock layers in global routing and was taken back, and L27 is L25 with
the ECO stage's slew limit of 0.475 ns, the layout of release 1.1; all three
ran at 8 threads in about 5 minutes (r13_estimate_rules). L28 keeps long
clock nets to met3 and met4 from global route on, which closed the stage
correlation target, and failed sign-off on one SRAM pin's slew; L29 is L28
with the ECO stage's slew limit of 0.44 ns, the layout of release 1.2. Both
ran at 8 threads, L28 also at 4 with the same final DEF (r14_clock_layers). L30 is L29's commit with every net whose pins span more than 100 um kept
to met3 and met4, rebuilt from global route at 8 threads; its detailed
route still held 75,784 markers after six iterations and was stopped, and
its row gives the global-route figures after repair with those markers
(r15_layer_swaps). L30b to L30e ran in the same work tree from L29's commit, with the
routers partly or wholly without timing (r15_layer_swaps); their TNS was
not read where the final setup slack is negative, and L30d's final
overflow and markers were not kept. L31 to L34 ran on the main checkout at
8 threads: L31 takes L30d's routers with the first slew limits, L32 adds
the SRAM clock buffers and lost 2 ns of setup, L33 times both routers
again, and L34, with the SRAM's default slew limit, is the layout of
release 1.3; a clean clone built its final DEF again (r16_slew_limits). L35 to L39 ran on the main checkout at 8 threads
and keep each long net to one horizontal and one vertical layer from its
global route: L35 alone, L36 and L37 with 0.15 and 0.30 of met3's tracks
left out of global routing, L38 with the layers taken from the first global
routes (not kept), and L39, which is L37 with a second repair on the final
global routes (r17_layer_pairs). The overflow of L37 and L39 is that on
real tracks; both kept 172 tracks over met3's reduced capacity, and the
final overflow of L36 and L38 was not kept. L40a to L40h start from L39's
placement in a separate work tree, with the stage scripts called directly
(the clock tree at 8 threads, later stages at 7): L40a and L40b change the
clock tree's slew limit and buffer distance and were judged after the tree
(L40a's slack was not kept), and L40c to L40h combine buffer distances of
700 and 1,000 um or a sharper aim at the registers with met3 shares of 0.30
to 0.50. L40, with a buffer distance of 700 um and a met3 share of 0.40,
ran on the main checkout at 8 threads and gave the same final DEF as its
trial (r18_clock_branches). Their overflow is that on real tracks. L41 is
L40's set-up with met5 supply straps 4.8 um wide, built from the floorplan
on in a separate work tree at 8 threads; a clean clone built the same final
DEF (r19_supply_current). The sign-off run of release 1.7, on a clean clone,
built L41's final DEF once more (r20_chip_overload). L42 to L50 ran
in separate work trees at 7 or 8 threads, each from synthesis of its own
RTL, and try the local clock gates (r22_local_clock_gates): L42 gates the
fingers and the read sequencer alone, L43 to L46 every unit with the gates
where the placer puts them, copied per register cluster, or beside their
root gates, L47 mends the SRAM clock pins, and L48 to L50 run on the
smaller outline. Their overflow was not kept. L50 is the layout of release
2.0. L51 ran on the main checkout at 8 threads, with the tree trials of
r24_clock_trunk on its placement and one before it; its overflow was not
kept. L52 is the layout of release 2.1, built on a clean clone at 8 threads
by the sign-off run of r25_release_2_1; the gate split trials of that record
ran in separate work trees on L51's placement. Its overflow is the global
route's, which detailed routing cleared. L53a to L54 carry the tracker's
reference mend and ran at 8 threads, each from synthesis: L53a on the main
checkout with the previous set-up, L53 and L54 on the main checkout with
the fits of r26_reference_and_wire_fit, and L53b in a separate work tree
with the fit that the set-up keeps. Their setup slack is the final stage's,
and their hold and overflow were not kept. L53c is L53b's routed database
with the ECO stage's repeater on sample bank 2's clock, built on a clean
clone by the sign-off run of that record; a clean clone rebuilt L53b's final
DEF byte for byte before. L55a to L55 carry the estimates on placed nets of
r27_placed_estimate_and_tree, each from synthesis, with sign-off's setup and
hold on the final DEF: L55a in a separate work tree at 8 threads with the
trunk load factor alone, L55b at 4 threads with the trunk resistance factor
too, and L55c, L55d and L55e at 4 or 8 threads on L55b's placement with tree
slew aims of 0.30, 0.25 and 0.24 ns; L55e's figures are those after the
register clock ECO of that record. L55 has the aim of 0.22 ns and was built
in a separate work tree at 8 threads; the sign-off run of that record, on a
clean clone, built its final DEF once more. Of these only L55's overflow was
kept. L56a to L56 carry the clock mend of r28_clock_feed_split_balance,
with sign-off's setup and hold on the final DEF, at 4 threads in separate
work trees: L56a to L56c from synthesis with estimates refitted on L55's
nets (their cell counts and placements were not kept, and L56c's sign-off
run was stopped once electrical had failed), L56d to L56g on L55's
placement, and L56 as L56g's routed database with the routed clock repair,
whose ECO stage ran at 8 threads. The sign-off run of that record, on a
clean clone at 8 threads, built L56's final DEF once more, byte for byte.
L56e's figures are after the first form of the routed repair.
