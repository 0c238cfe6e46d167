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

Release 1.6 is declared on commit 70bd427, layout run L41; releases 1.5
(commit b72d31a, layout run L40), 1.4 (commit a358349, L39), 1.3
(commit f74eece, L34), 1.2 (commit 619750c, L29), 1.1 (commit 172237a, L27)
and 1.0 (commit 48d02fd, L24) are superseded. Since 1.5 an own check judges
the supply grid's current density on sign-off's IR run against the kit's
average limits. On L40 it found the met4-met5 crossings of the SRAM rings
next to the supply pins at up to 155% of the via4 limit, with one cut
each. The met5 straps are now 4.8 um wide, so every crossing takes three
cuts: L41 reads 68% at worst, and the static IR drop fell from 0.659% to
0.295% (`runs/r19_supply_current.rst`).
The block is placed, routed and checked at full size (NUM_FINGERS = 12,
90,894 synthesized cells, twelve SRAM macros) on a 2710 x 2240 um die
(6.07 mm2, 57.2% of the free rows placed), layout run L41. It is **not
signed off**. The sign-off run of L41 from a clean checkout (commit
e2d34b6) ends SIGNOFF OPEN with 29 checks passed, the lock and every
layout, timing, power, IR, DRC and LVS check among them, and the all-module
mutant bar open.
The release run on commit 70bd427 (`signoff run --release`) passes 29
checks, the lock and the record among them, and ends SIGNOFF FAIL on the
mutant bar alone, since a release allows no open item
(`runs/r19_supply_current.rst`).
One item stays open in `signoff/pending`, with its best figure and its
cause:

| Open item | Best figure | Reason |
|---|---|---|
| Mutants, all modules | 25 of 30 caught (26 needed), mutant run M2 | survivors 14 and 21 change no port (a clock gate's enable in DRX idle, a flag in a cycle where nothing reads it), and the proof that would set them aside does not finish within its fixed CPU limit; 7, 11 and 22 are out of a bench's reach; three attempts (`runs/r10_mutants.rst`) |

Every own check passes on L41 (`make checks`), the wire and stage
correlation, the read-back of the views and the supply current density
among them. The hand-off views (`make views`) are built from the final
database; on L41 their models lie within 5.7 ps of flat timing at every
port (`make views_arcs`), and a trial top routes to them and times them at
every corner (`make views_top`, `runs/r12_integration_trial.rst`). The
wire correlation passes on every layer, with the least room on met1 (0.919)
and met3 (0.925) against 0.9; the estimate does not see a layer's density,
so a change that crowds the horizontal layers can take either out again
(`runs/r18_clock_branches.rst`). The worst clock slew on sign-off's
extraction is 0.464 ns against 0.5 ns, on a branch net of a gated tree,
higher than L40's 0.420 ns since the wider straps moved the placement and
the tree (`runs/r19_supply_current.rst`). The integration notes are
[doc/integration.rst](doc/integration.rst), and the wire figures and stage
margins are in [doc/correlation.rst](doc/correlation.rst).

## Targets

The following table gives the specification's targets against the figures
of the sign-off run of layout run L41 from a clean checkout (commit
e2d34b6, recorded in `runs/signoff.csv`) and of the own checks on the same
layout, unless another run is named.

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
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 | open |
| Coverage | 90% of lines and branches | sign-off's coverage check passes (3 of 3 items); 97.97% lines and 96.52% branches were read at the RTL freeze, before the last testbench changes | met |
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
