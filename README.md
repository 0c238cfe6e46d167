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

Release 2.0 is declared on commit 3c089a5, layout run L50, and the block
is **not signed off**. `make signoff` from a clean checkout of commit
f85f33b ends SIGNOFF OPEN: 28 checks pass, the power goals among them, and
the all-module mutant bar is open in `signoff/pending` (23 of 30 caught
against 26). The release run on 3c089a5 (`signoff run --release`) passes
29 checks, the lock and the record among them, and fails on that mutant bar,
since a release allows no open item (`runs/r23_release_2_0.rst`). Release 1.7 (commit d98e6ef, layout run
L41) was signed off, and it stays buildable from its commit; releases 1.6
(commit 70bd427), 1.5 (b72d31a, L40), 1.4 (a358349, L39), 1.3 (f74eece,
L34), 1.2 (619750c, L29), 1.1 (172237a, L27) and 1.0 (48d02fd, L24) are
superseded.

Release 2.0 cuts full-load power by local clock gating. Every register
group of eight bits or more that loads in a minority of cycles has a clock
gate of its own under the root gate of its branch, enabled by its load
condition, and its hold multiplexers are gone (337 local gates, 12,891 of
15,938 registers behind them). The standard cells' power fell from 150.1 to
56.1 mW and the block's from 277.75 to 183.73 mW at tt_025C_1v80 on the
workload. The testbench, its cases and the power windows are those of
release 1.7 and are locked; every output port carries the same value at
every clk edge as release 1.7's RTL in all twelve bench runs
(`make port_equivalence`). The smaller cell area shrank the outline at
1.2:1 to 2655 x 2195 um (5.83 mm2, 55.9% of the free rows placed), with
every pin on its edge and in its order of release 1.7
([doc/integration.rst](doc/integration.rst) gives what moved). The clean
checkout rebuilt L50's final DEF byte for byte.

Every own check but `clock_balance` passes on L50 (`make checks`), among
them the wire and stage correlation, the read-back of the views, the supply
current density, the DRX idle ratio and the port equivalence. The plan
and its review are in the specification's clocking section and the review
document, the power breakdown that chose the groups is in
`runs/r21_power_breakdown.rst`, and the layouts on the way are in
`runs/r22_local_clock_gates.rst`.

### Work toward release 2.1

The head of `main` carries the work of release 2.1, on which no release is
declared and no whole sign-off run was made. It holds the following
changes, recorded in `runs/r24_clock_trunk.rst`:

- No clock gate enable carries a reset term, since a register's clear needs
  no clock edge. The worst setup path of L50 was that term. The testbench
  starts its first core reset after three clk edges with rst_n high.
- The testbench can run a further case after a run's own case (`+next`),
  and three runs carry one: `reset_rounds`, `queue` and `strength`, written
  for mutant survivors. Every port still matches release 1.7 at every edge.
- A trunk buffer in the root-gate block drives the root gates and the
  always-on branch, tree spans reach 1,000 um, and local gates whose groups
  come early get a delay buffer. On layout run L51 sign-off's mean clk
  arrival at ss_100C_1v60 is 5.171 ns against 6.369 ns on L50 (target
  5.23 ns), and the clock network draws 26.20 mW against 32.47 mW.
- Lockup latches stand only where a scan chain changes root branch (288 at
  placement against 949).

A partial sign-off run of layout run L51 at the head of `main` (`--only
slack,electrical,clocks,power`) passes all four checks: setup +0.240 ns,
hold +0.078 ns, power 177.31 mW with 49.68 mW of standard cells. `make
ci-checks` on L51 passes every own check but `clock_balance`, which fails at
the slow corner (0.573 ns, a lockup latch). The run record gives the
figures.

The following items are open in `signoff/pending`, with the figures of the
head of `main`:

- `lugo_rake:mutants:all`: 25 of 30 caught (26 needed; 18 of 20 in control
  logic, 14 needed). The new cases catch survivors 4, 6 and 17. Survivors
  12, 14, 21, 22 and 25 remain, with the reasons in the row.
- `clock_insertion_delay`: sign-off's mean clk arrival at ss_100C_1v60 is
  5.171 ns on L51 against release 1.7's 5.23 ns (6.369 ns on L50), so that
  figure is met. The slow view's largest clk tree path, the second figure,
  is 5.36 ns against 5.19 ns (6.48 ns on L50).
- `clock_balance`: the worst register clock stands 0.573 ns from the mean
  arrival at the slow corner on L51 (a lockup latch) against a window of
  0.3 ns; the fast corner passes (0.213 ns).

The following weaknesses are known and recorded:

- The mutant survivors' reasons rest on reading the RTL; the proof that
  would set them aside does not decide within its limit.
- The block's power rests on the SRAMs' typical-only Liberty, which charges
  every clock edge alike, and on the 8 mW per macro of the limits, so it is
  an estimate. The SRAM clocks are not gated.
- On L50, the release 2.0 layout, the worst setup path is a clock gate's
  reset term from the core reset synchronizer (+0.093 ns at the slow
  corner). The head of `main` has no such term.
- The wire correlation passes with the least room on met3 (0.907) against
  0.9 on L50; it was not run on L51.
- The `reset_rounds` case catches mutant 17 only because rst_n falls within
  about 5 cycles of each 13-cycle round, so a change to its timing can lose
  the catch.
- The trial top (`make views_top`) fails on the views of L51: its script
  expects the 162 met5 supply feeds of release 1.7's taller outline where
  the block now has 160, and the top's router leaves 2 violations that were
  not analysed. Its timing passes at every corner.
- The supply current density is judged only as the average DC current on
  the supply grid, at sign-off's workload power and with its model of each
  SRAM's current at one node; peak and RMS current and signal wires are not
  judged.

## Targets

The following table gives the specification's targets and those of
release 2.0 against the figures of the sign-off run of layout run L50 from
a clean checkout (commit f85f33b, SIGNOFF OPEN, recorded in
`runs/signoff.csv`) and of the own checks on the same build, unless another
run is named.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.093 ns worst slack (func; shift +5.12) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.070 ns worst | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2655 x 2195 um, 5.83 mm2; 55.9% placed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.178% (3.2 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 8.094 mW against 61.325 mW, 13.2% (typical corner, netlist activity; 1.7: 13.953 against 157.401 mW) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.918, met2 0.930, met3 0.907, met4 0.945 | met |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 0 of 200 beyond 0.25 ns (largest 0.212 ns) | met |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (76.7%), 18 of 20 (90%) | open |
| Coverage | 90% of lines and branches | 98.22% of lines, 96.57% of branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |
| Power of the block (release 2.0 goal) | at most 240 mW | 183.73 mW (estimate; 1.7: 277.75) | met |
| Standard-cell power (release 2.0 goal) | at most 112.6 mW | 56.10 mW (1.7: 150.1) | met |
| clk insertion delay at ss_100C_1v60 (release 2.0) | no longer than 1.7: mean 5.23 ns, view max 5.19 ns | mean 6.37 ns, view 5.39 / 6.48 ns | open |
| Placed utilization (release 2.0) | at least 55%, outline at 1.2:1 if shrunk | 55.9% on 2655 x 2195 um, pins on their edges in 1.7's order | met |
| Port function (release 2.0) | every port as release 1.7 in every cycle | 12 of 12 bench runs identical (`make port_equivalence`) | met |
| Clock balance (own check, not a limit of the specification) | every register within 0.3 ns of the mean arrival | 0.624 ns at ss_100C_1v60 (lockup latch), 0.210 ns at ff_n40C_1v95 | open |
| Supply current density (own check, not a limit of the specification) | the kit's average DC limits per layer and per via cut | worst via4 crossing 1.41 mA a cut, 57% of 2.49 mA (`make current_density`) | met |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC of the block), `make views_check` and `make
views_arcs` (their read-back and the models against flat timing), `make
views_top` (a trial top routed to the views and timed on them), `make
checks` (every own check, about half an hour on the final layout; the
supply current density among them reads the IR run of `make signoff`, and
the port equivalence needs commit d98e6ef in the clone's history) and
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
