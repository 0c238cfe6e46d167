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

Release 1.0 is declared on commit 48d02fd. The block is placed, routed and checked at
full size (NUM_FINGERS = 12, 90,906 synthesized cells, twelve SRAM macros)
on a 2710 x 2240 um die (6.07 mm2, 58.0% of the free rows placed). It is
**not signed off**. The sign-off run of layout run L24 from a clean
checkout passes 27 checks, every layout, timing, power, IR, DRC and LVS
check among them, and leaves the all-module mutant bar open. The release
run on the release commit (`signoff run --release`) passes 29 checks, the
lock and the record among them, and ends SIGNOFF FAIL on that item alone,
since a release allows no open item (run record `runs/r11_release.rst`).
Three items stay open in `signoff/pending`, each missed by three different
attempts, recorded with its best figure and its cause:

| Open item | Best figure | Reason |
|---|---|---|
| Mutants, all modules | 25 of 30 caught (26 needed), mutant run M2 | survivors 14 and 21 change no port (a clock gate's enable in DRX idle, a flag in a cycle where nothing reads it), and the proof that would set them aside does not finish; 7, 11 and 22 are out of a bench's reach (`runs/r10_mutants.rst`) |
| Wire correlation | median estimated over extracted delay met1 0.857, met2 0.959, met3 1.094, met4 1.232 (L24), within 10% needed | the fitted RC holds from layout to layout within 2.2%, but the estimate on the global routes misses because detailed routing moves nets to other layers and its routes are 11% to 36% shorter (`runs/r08_wire_fit.rst`) |
| Stage correlation | no endpoint that met its margin fails sign-off; 65 of the 200 worst after global route beyond 0.25 ns (L21), 158 on L24 | global route reads 0.21 to 0.45 ns low on average, from clock and long signal nets that carry 20% to 50% more load on the global routes than extracted (`runs/r08_wire_fit.rst`) |

Every other own check passes on L24 (`make checks`). The hand-off views
(`make views`) are built from the final database and read back; the
integration notes are [doc/integration.rst](doc/integration.rst), and the
wire fit and stage margins are in [doc/correlation.rst](doc/correlation.rst).

## Targets

The following table gives the specification's targets against the figures
of the release run on commit 48d02fd, which equal those of the sign-off run
of layout run L24 from a clean checkout (commit 69cab9c; the release commit
changes no input of the layout), and of the own checks on it, unless
another run is named.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.478 ns worst slack (func; shift +5.11) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.104 ns worst | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2710 x 2240 um, 6.07 mm2; 58.0% placed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.651% (11.7 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 14.1 mW against 160.6 mW, 8.8% (typical corner, netlist activity) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.857, met2 0.959, met3 1.094, met4 1.232 | open |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 158 of 200 beyond 0.25 ns | open |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 16 of 20 | open |
| Coverage | 90% of lines and branches | 97.97% lines, 96.52% branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final`, `make views` (GDS, LEF, Liberty,
netlist, SPEF and SDC of the block), `make views_check` and `make
views_arcs` (their read-back and the models against flat timing), `make
checks` (every own check, about half an hour on the final layout) and `make
signoff` (the whole sign-off run, outside CI, about 40 minutes at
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
