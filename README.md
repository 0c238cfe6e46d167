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

Release 2.1 is declared on commit 512afda, layout run L52, and the block
is **not signed off**. `make signoff` from a clean checkout of commit
4cd81f8 ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, the power goals and
the rtl check among them, and the all-module mutant bar is open in
`signoff/pending` (25 of 30 caught against 26). The release run on 512afda
(`signoff run --release`) passes 29 checks, the lock and the record among
them, and fails on that mutant bar, since a release allows no open item
(`runs/r25_release_2_1.rst`).
Release 1.7 (commit d98e6ef, layout run L41) was signed off and stays
buildable from its commit. Release 2.0 (commit 3c089a5, layout run L50)
is superseded by 2.1, as are releases 1.6 (commit 70bd427), 1.5 (b72d31a,
L40), 1.4 (a358349, L39), 1.3 (f74eece, L34), 1.2 (619750c, L29), 1.1
(172237a, L27) and 1.0 (48d02fd, L24).

Release 2.0 cut full-load power by local clock gating. Every register
group of eight bits or more that loads in a minority of cycles has a clock
gate of its own under the root gate of its branch, enabled by its load
condition, and its hold multiplexers are gone (337 local gates, 12,891 of
15,938 registers behind them). The standard cells' power fell from 150.1 to
56.1 mW at tt_025C_1v80 on the workload. The outline is 2655 x 2195 um
(5.83 mm2), with every pin on its edge and in its order of release 1.7
([doc/integration.rst](doc/integration.rst) gives what moved).

Release 2.1 keeps 2.0's function, outline and pins, and reworks the clock
tree and the gates' enables (`runs/r24_clock_trunk.rst`,
`runs/r25_release_2_1.rst`):

- No clock gate enable carries a reset term, since a register's clear needs
  no clock edge. The testbench starts its first core reset after three clk
  edges with rst_n high.
- The testbench can run a further case after a run's own case (`+next`),
  and three runs carry one (`reset_rounds`, `queue` and `strength`), written
  for mutant survivors. Every output port still carries the same value as
  release 1.7's RTL at every clk edge in all twelve runs (`make
  port_equivalence`).
- A trunk buffer in the root-gate block drives the root gates and the
  always-on branch, tree spans reach 1,000 um, and local gates and leaves of
  ungated registers that come early get delay buffers. Sign-off's mean clk
  arrival at ss_100C_1v60 is 5.178 ns against 6.369 ns on L50, and the clock
  network draws 26.48 mW against 32.47 mW.
- Lockup latches stand only where a scan chain changes root branch (288
  against 983).

The clean checkout rebuilt L52's final DEF byte for byte. The own checks on
L52 (`make checks`) pass but for `clock_balance` and `stage_correlation`,
both open in `signoff/pending`.

The following items are open in `signoff/pending`:

- `lugo_rake:mutants:all`: 25 of 30 caught (26 needed; 18 of 20 in control
  logic, 14 needed). Survivors 12, 14, 21, 22 and 25 remain, each with the
  reason that no port test reaches it; the design is not changed to remove
  a mutant.
- `clock_insertion_delay`: sign-off's mean clk arrival at ss_100C_1v60 is
  5.178 ns against release 1.7's 5.23 ns, so that figure is met. The slow
  view's largest clk tree path, the second figure, is 5.28 ns against
  5.19 ns (6.48 ns on L50).
- `clock_balance`: the worst register clock stands 0.389 ns from the mean
  arrival at the slow corner (a register behind finger 6's despread gate)
  against a window of 0.3 ns; the fast corner passes (0.142 ns). Cutting
  the widely spread local gates into copies met the window, but raised the
  clock network above release 2.0's 32.47 mW, so it is not used.
- `stage_correlation`: 2 of the 200 worst endpoints after global route lie
  more than 0.25 ns from their sign-off slack (largest 0.268 ns); no
  endpoint that meets a stage's margin fails sign-off. Shorter tree spans
  did not mend it; a tree without clkbuf_4 did, but drew 33.60 mW in the
  clock network, above release 2.0's 32.47 mW.

The following weaknesses are known and recorded:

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
- Register groups of one local gate stand over boxes up to 2,400 um in
  width plus height, so their leaf trees are long and their routed delay
  strays from the tree stage's estimate; that sets both open clock rows.

## Targets

The following table gives the specification's targets and those of
releases 2.0 and 2.1 against the figures of the sign-off run of layout run
L52 from a clean checkout (commit 4cd81f8, SIGNOFF OPEN, recorded in
`runs/signoff.csv`) and of the own checks on L52, unless another run is
named (`runs/r25_release_2_1.rst`).

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.465 ns worst slack (func; shift +5.23) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.085 ns worst (shift +0.085) | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains on the final netlist | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2655 x 2195 um, 5.83 mm2; 55.4% placed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.171% (3.07 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 7.322 mW against 55.414 mW, 13.2% (typical corner, netlist activity) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.921, met2 0.939, met3 0.916, met4 0.959 | met |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 2 of 200 beyond 0.25 ns (largest 0.268 ns) | open |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), 18 of 20 (90%) | open |
| Coverage | 90% of lines and branches | 98.37% of lines, 96.81% of branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |
| Power of the block (release 2.0 goal) | at most 240 mW | 177.76 mW (estimate; 1.7: 277.75) | met |
| Standard-cell power (release 2.0 goal) | at most 112.6 mW | 50.13 mW (1.7: 150.1; 2.0: 56.10) | met |
| clk insertion delay at ss_100C_1v60 (release 2.0) | no longer than 1.7: mean 5.23 ns, view max 5.19 ns | mean 5.178 ns, view 4.56 / 5.28 ns | open (view max) |
| Clock network power (release 2.1) | no more than release 2.0's 32.47 mW | 26.48 mW | met |
| Placed utilization (release 2.0) | at least 55%, outline at 1.2:1 if shrunk | 55.4% on 2655 x 2195 um, pins on their edges in 1.7's order | met |
| Port function (release 2.0) | every port as release 1.7 in every cycle | 12 of 12 bench runs identical (`make port_equivalence`) | met |
| Clock balance (own check, not a limit of the specification) | every register within 0.3 ns of the mean arrival | 0.389 ns at ss_100C_1v60, 0.142 ns at ff_n40C_1v95 | open |
| Supply current density (own check, not a limit of the specification) | the kit's average DC limits per layer and per via cut | worst via4 crossing 1.434 mA a cut, 57.6% of 2.49 mA (`make current_density`) | met |
| Trial top on the views (own check) | routed to the pins with no violation, timed at every corner | 0 violations, 318 of 318 supply pins fed; setup +0.385 ns, hold +0.236 ns worst | met |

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
