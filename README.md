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

Release 1.7 is declared on commit d98e6ef, layout run L41, and the block
is **signed off**: `make signoff` from a clean checkout of commit b7c4fbe
ends SIGNOFF PASS with every check passed, and the release run on d98e6ef
(`signoff run --release`) passes all 30 checks, the lock and the record
among them (`runs/r20_chip_overload.rst`).
Releases 1.6 (commit 70bd427), 1.5
(commit b72d31a, layout run L40), 1.4 (commit a358349, L39), 1.3
(commit f74eece, L34), 1.2 (commit 619750c, L29), 1.1 (commit 172237a, L27)
and 1.0 (commit 48d02fd, L24) are superseded.
Since 1.6 the testbench checks what the block does when chips come faster
than read rounds, which a sample clock at about twice its rated frequency
gives: the host run ends with 480 such chips, and the fresh count must
restart at every dropped chip. That catches the mutant that never drops a
chip, and the all-module mutant bar is met with 26 of 30. The RTL and the
layout are those of release 1.6, and `signoff/pending` holds no row.
The block is placed, routed and checked at full size (NUM_FINGERS = 12,
90,894 synthesized cells, twelve SRAM macros) on a 2710 x 2240 um die
(6.07 mm2, 57.2% of the free rows placed), layout run L41, which the clean
checkout rebuilt byte for byte.

Every own check passes on L41 (`make checks`), the wire and stage
correlation, the read-back of the views and the supply current density
among them. The hand-off views (`make views`) are built from the final
database; on L41 their models lie within 5.7 ps of flat timing at every
port (`make views_arcs`), and a trial top routes to them and times them at
every corner (`make views_top`, `runs/r12_integration_trial.rst`). The
integration notes are [doc/integration.rst](doc/integration.rst), and the
wire figures and stage margins are in
[doc/correlation.rst](doc/correlation.rst).

The following weaknesses are known and recorded:

- Four mutants survive (11, 14, 21 and 22): a register loaded in every
  cycle and read only with its valid, a clock-gate enable that only keeps
  gated branches running in DRX idle, a flag cleared one cycle later where
  nothing reads it, and a filter of single-cycle synchronizer jumps. Their
  reasons rest on reading the RTL; the proof that would set them aside does
  not finish within its fixed CPU limit (`runs/r20_chip_overload.rst`).
- The wire correlation passes on every layer with the least room on met1
  (0.919) and met3 (0.925) against 0.9; the estimate does not see a layer's
  density, so a change that crowds the horizontal layers can take either
  out again (`runs/r18_clock_branches.rst`).
- The worst clock slew on sign-off's extraction is 0.464 ns against 0.5 ns,
  on a branch net of a gated tree (`runs/r19_supply_current.rst`).
- The supply current density is judged only as the average DC current on
  the supply grid, at sign-off's workload power and with its model of each
  SRAM's current at one node; peak and RMS current and signal wires are not
  judged.

## Targets

The following table gives the specification's targets against the figures
of the sign-off run of layout run L41 from a clean checkout (commit
b7c4fbe, SIGNOFF PASS, recorded in `runs/signoff.csv`) and of the own
checks on the same build, unless another run is named.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.415 ns worst slack (func; shift +5.11) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.100 ns worst | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2710 x 2240 um, 6.07 mm2; 57.2% placed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.295% (5.3 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 13.953 mW against 157.401 mW, 8.9% (typical corner, netlist activity) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.919, met2 0.946, met3 0.925, met4 0.971 | met |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 0 of 200 beyond 0.25 ns (largest 0.209 ns) | met |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | met |
| Coverage | 90% of lines and branches | 98.07% of lines, 96.63% of branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |
| Supply current density (own check, not a limit of the specification) | the kit's average DC limits per layer and per via cut | worst via4 crossing 1.69 mA a cut, 68% of 2.49 mA (`make current_density`) | met |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC of the block), `make views_check` and `make
views_arcs` (their read-back and the models against flat timing), `make
views_top` (a trial top routed to the views and timed on them), `make
checks` (every own check, about half an hour on the final layout; the
supply current density among them reads the IR run of `make signoff`) and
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
