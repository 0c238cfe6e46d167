# LUGO-RAKE

LUGO-RAKE is the resampling finger tracker of a WCDMA modem, one flat block
on sky130hd. Two antennas' samples at 15.36 Msps cross into a 106 MHz core,
where one timing NCO steers two cubic Farrow resamplers to eight phases per
chip. Eight sample banks and four deskew banks (sky130 SRAM macros) hold the
chips and the weighted symbols. Twelve finger engines despread the pilot and
one dedicated channel per antenna, a shared tracker keeps them on their
paths, and a combiner delivers the symbol stream to the decoder. The host
configures the block through packets on a 32-bit link.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packets and registers are in [doc/interface.rst](doc/interface.rst),
and the plan review is in [doc/design_review.rst](doc/design_review.rst).

## Status

The present layout is layout run L56 on commit f2c2c12, and the block is
**not signed off**. `make signoff` from a clean checkout of f2c2c12 ends
SIGNOFF OPEN: 28 checks pass, DRC, LVS, the power goals and the rtl
check among them, and the all-module mutant bar is open in
`signoff/pending` (25 of 30 caught against 26). That run is recorded in `runs/signoff.csv` (`signoff
run --record`), and its figures and the own checks' are in
`runs/r28_clock_feed_split_balance.rst`. No release has been declared on
it. Release 2.1 (commit 512afda, layout run L52) is the last declared
release, and release 1.7 (commit d98e6ef, layout run L41) the last
signed-off one; both stay buildable from their commits. Release 2.0 (commit
3c089a5, L50) is superseded by 2.1, as are releases 1.6 (commit 70bd427),
1.5 (b72d31a, L40), 1.4 (a358349, L39), 1.3 (f74eece, L34), 1.2 (619750c,
L29), 1.1 (172237a, L27) and 1.0 (48d02fd, L24).

Release 2.0 cut full-load power by local clock gating. Every register
group of eight bits or more that loads in a minority of cycles has a clock
gate of its own under the root gate of its branch, enabled by its load
condition (337 local gates, 12,891 of 15,938 registers behind them). The
outline is 2655 x 2195 um (5.83 mm2), with every pin on its edge and in its
order of release 1.7 ([doc/integration.rst](doc/integration.rst) gives what
moved). Release 2.1 reworked the clock tree: a trunk buffer in the
root-gate block, tree spans up to 1,000 um, delay buffers on early leaves,
and lockup latches only where a scan chain changes root branch
(`runs/r25_release_2_1.rst`).

L56 keeps 2.1's outline and pins, and differs from it as follows
(`runs/r26_reference_and_wire_fit.rst` to
`runs/r28_clock_feed_split_balance.rst`):

- The tracker's reference ends when its finger stops being assigned, by a
  host release or a timeline break, so a finger assigned again becomes the
  reference only at one of its decisions. The new case `rereference` (run
  after `seed`) reads `REFERENCE` between the new assignment and the
  finger's first decision. Release 1.7's and 2.1's RTL read 0x103 there
  where 0 is right, so `make port_equivalence` runs the case on its own and
  requires it to differ from release 1.7: it differs at that read
  (`host_out_data` 0x00000103 on 1.7, 0 now), and the other 12 runs,
  `seed` among them, are identical at every clk edge.
- Every stage and every own check estimates wires from the fitted values
  of `flow/tech/rc_fit.tcl`, and the kit's extraction rules no longer
  replace them. Global route takes one capacitance and resistance per layer,
  the capacitance fitted on the global-route lengths of layout run L53a's
  routed nets and the resistance on their routed lengths and vias.
  Placement and the clock tree, which estimate on Steiner trees, take
  values fitted to L53c's routed nets: 0.2277 fF per um of tree on signal
  nets, and the per-layer values scaled by 1.352 (load) and 0.682
  (resistance) on the clock trunks. They read L56's extracted load within
  2% (median 1.014 on tree nets and 1.011 on trunks), and placement places
  57.9% of the free rows. The stage margins come from the global-route
  estimate's error on L53a (0.252) and the wire delay of the worst paths
  (1.51 ns): 0.39 ns at global route, 0.44 ns at the tree and 0.54 ns at
  placement ([doc/correlation.rst](doc/correlation.rst)).
- The clock tree: two clkbuf_16 placed by the flow carry clk from the pin
  to the trunk buffer; local gates whose registers spread over more than
  1,800 um of width plus height are cut into copies near their parts (25
  gates, 27 copies); the tree builder aims at 0.22 ns of slew at the
  register clock pins. After routing, the ECO stage sizes up tree buffers
  with slow edges on the paths of registers more than 0.25 ns after the
  clock's mean, puts delay cells ahead of tree buffers whose registers are
  all that far before it, sizes up or splits the drivers of register clock
  pins over 0.22 ns, and puts a repeater on a macro clock wire over the
  clock slew limit.
- Placement holds a port's lone buffer from synthesis at the port buffer's
  size, since setup repair had moved such a buffer's loads onto the port
  net in one trial (none on L56's netlist).
- The interface and the specification state twelve rules that a reader had
  to guess (start of the sample count, flush counts, common steps, range
  checks, CTRL.TRACK, report and queue counts, host_in_ready bounds, finger
  registers, WINDOW writes).

The ECO that sized up or split the leaf buffers of register clock pins in
the tree trial of run record R27 is kept as
`runs/patches/r27_register_clock_eco.patch`, outside the build and CI. It
runs on commit b9fd147 with `clock_max_slew` set to 0.24 in
`flow/lugo_rake/clock.tcl`; the ECO stage of L56 holds its repair.

Every correlation figure below rests on the set-up's estimates on L56's
own global routes, stage databases and extraction: the wire delay figures
compare the estimate on the global routes with L56's extraction, and the
stage figures compare each stage's estimate with a fresh extraction of
L56's final DEF.

The clean checkout rebuilt the final DEF of the trial build on which the
own checks ran byte for byte (MD5 1c4a37b6). The own checks on L56 (`make
checks`, the equivalence run with the set-up of commit 1060bb6) pass but
for `stage_correlation` and `clock_insertion_delay`, each open in
`signoff/pending`. With the gate copies left in, the equivalence checker
found no relation between the registers within its budget, so the run now
folds each copy into its original after tracing its clock, enable and test
enable to the original's nets (`tools/README.rst`); sign-off's own
equivalence check passes on the netlist as it is.

The following items are open in `signoff/pending`:

- `lugo_rake:mutants:all`: 25 of 30 caught (26 needed; 18 of 20 in control
  logic, 14 needed). Survivors 12, 14, 21, 22 and 25 remain, each with the
  reason that no port test reaches it; the design is not changed to remove
  a mutant.
- `clock_insertion_delay`: sign-off's mean clk arrival at ss_100C_1v60 is
  5.166 ns, within release 1.7's 5.23 ns, but the slow view's largest
  clk tree path is 5.306 ns against 5.19 ns (5.28 ns on L52, 5.54 ns on
  L55). The routed repair holds the late registers within 0.25 ns of the
  mean, and many groups stand 0.20 to 0.25 ns after it; a tighter limit
  would size up more tree buffers, and the clock network has 0.014 mW left
  under its bound.
- `stage_correlation`: 2 of the 200 worst endpoints after global route lie
  more than 0.25 ns from their sign-off slack (0.303 and 0.298 ns, both
  launched by the tracker's `intake_antenna`, whose launch clock buffer the
  ECO stage sized up after global route); no endpoint that meets a stage's
  margin fails sign-off.

The following weaknesses are known and recorded:

- Met3 keeps 1.0% of room in the wire-delay target (0.910). A layout of
  L55's placement with another clock tree read 0.894, and the per-layer fit
  is that of L53a. A fit of a layout's own nets reads met4 1.13 to 1.16 on
  its global routes, so no fit holds every layer for every layout.
- At placement a long signal net's wire delay reads about half of
  extraction (median delay ratio 0.48 over the tree nets), because the
  trunk factors scale every per-layer value of those stages, by which the
  router prices long nets. Placement's timing is thus optimistic on long
  nets, and it left 7 endpoints below its margin; the later stages and the
  margins carry it (no endpoint that meets a margin fails sign-off).
- The clock network draws 32.456 mW against the bound of 32.47 mW, and each
  split copy costs about 26 uW; the tree builder's outcome moves with its
  inputs (the mean arrival by up to 0.35 ns between neighbouring slew
  aims), so a change to the RTL or the floorplan can cross that bound or
  the 150 ps register clock slew at tt_025C_1v80 (135 ps on L56).
- The stage margins use L53a's wire delay of the worst paths (1.51 ns at
  the 90th percentile); L56's is 1.50 ns, so they hold for L56 but are not
  derived from it.
- The `rereference` case releases the reference by a host command. Neither
  a timeline break nor another finger's decision against the released
  finger's old strength is tested.
- The reference model differs from the RTL in three rules that the
  documents now state: it counts a start's samples from the resampler's
  next chip boundary, clears F_STRENGTH at an assignment, and has no
  step-in-flight condition. Whether any case depends on them was not
  examined.
- The mutant survivors' reasons rest on reading the RTL; the proof that
  would set them aside does not decide within its limit.
- The block's power rests on the SRAMs' typical-only Liberty, which charges
  every clock edge alike, and on the 8 mW per macro of the limits, so it is
  an estimate. The SRAM clocks are not gated.
- The `reset_rounds` case catches mutant 17 only because rst_n falls within
  about 5 cycles of each 13-cycle round, so a change to its timing can lose
  the catch.
- The supply current density is judged only as the average DC current on
  the supply grid, at sign-off's workload power and with its model of each
  SRAM's current at one node; peak and RMS current and signal wires are not
  judged.

## Targets

The following table gives the specification's targets and those of
releases 2.0 and 2.1 against the figures of the sign-off run of layout run
L56 from a clean checkout (commit f2c2c12, SIGNOFF OPEN, recorded in
`runs/signoff.csv`) and of the own checks on L56, unless another run is
named (`runs/r28_clock_feed_split_balance.rst`).

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.416 ns worst slack (func; shift +4.98) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.043 ns worst (shift +0.043) | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains on the final netlist | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2655 x 2195 um, 5.83 mm2; 57.9% placed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.183% (3.30 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 11.9% of 62.483 mW (typical corner, netlist activity) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.946, met2 0.969, met3 0.910, met4 1.072, on the estimate fitted to L53a's nets | met |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 2 of 200 beyond 0.25 ns (largest 0.303 ns) | open |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), 18 of 20 (90%) | open |
| Coverage | 90% of lines and branches | 98.37% of lines, 96.83% of branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |
| Power of the block (release 2.0 goal) | at most 240 mW | 184.61 mW (estimate; 1.7: 277.75) | met |
| Standard-cell power (release 2.0 goal) | at most 112.6 mW | 56.99 mW (1.7: 150.1; 2.1: 50.13) | met |
| clk insertion delay at ss_100C_1v60 (release 2.0) | no longer than 1.7: mean 5.23 ns, view max 5.19 ns | mean 5.166 ns, view 4.47 / 5.31 ns (`make clock_insertion_delay`) | open (view) |
| Clock network power (release 2.1) | no more than release 2.0's 32.47 mW | 32.46 mW (32.456) | met |
| Placed utilization (release 2.0) | at least 55%, outline at 1.2:1 if shrunk | 57.9% on 2655 x 2195 um, pins on their edges in 1.7's order | met |
| Port function (release 2.0) | every port as release 1.7 in every cycle | 12 of 13 runs identical; the `rereference` run differs by 1.7's reference fault (`make port_equivalence`) | met, but for 1.7's fault |
| Clock balance (own check, not a limit of the specification) | every register within 0.3 ns of the mean arrival | 0.257 ns at ss_100C_1v60, 0.109 ns at ff_n40C_1v95 | met |
| Supply current density (own check, not a limit of the specification) | the kit's average DC limits per layer and per via cut | worst via4 crossing 1.006 mA a cut, 40.4% of 2.49 mA (`make current_density`) | met |
| Trial top on the views (own check) | routed to the pins with no violation, timed at every corner | 0 violations; worst setup +0.395 ns and hold +0.168 ns over the three corners (`make views_top` on L56's views) | met |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC of the block), `make views_check` and `make
views_arcs` (their read-back and the models against flat timing), `make
views_top` (a trial top routed to the views and timed on them), `make
checks` (every own check, about half an hour on the final layout; the
supply current density and `make clock_insertion_delay` among them read the
run of `make signoff`, the latter with the views, and the port equivalence
needs commit d98e6ef in the clone's history) and
`make signoff` (the whole sign-off run, outside CI, about 40 minutes at
THREADS=8; SIGNOFF_OPTIONS=--record or --release passes to it). `build/`
may be a link to a cache folder; every stage is redone when the content of
its inputs changes.

The project needs the installed sign-off command `signoff`, which judges the
block against `signoff/lugo_rake.toml` and the specification's limits in
`signoff/lugo_rake.limits.toml`. Only its verdict SIGNOFF PASS signs the
block off. Items not yet met are listed with their figures in
`signoff/pending`. The tools that run synthesis, layout, simulation and
equivalence, with their versions, are described in
[tools/README.rst](tools/README.rst). The sky130A kit is read from
`$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | testbench and the SRAM simulation model |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | generated bench cases |
| constraints/ | SDC of the func and shift modes |
| flow/ | technology set-up generator, flow library and block scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | specification, interface, review, integration notes |
| runs/ | run table and run records |
| tools/ | tool invocation, synthesis script, versions |
