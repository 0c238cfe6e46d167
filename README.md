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

The block is placed, routed and checked at full size (NUM_FINGERS = 12,
90,405 synthesized cells, twelve SRAM macros) on a 2760 x 2300 um die. It is
**not signed off**: the last complete sign-off run (layout run L19, RTL
frozen at commit 9145082, figures in `runs/signoff.csv`) passes 28 checks,
among them bench, gate simulation, coverage, equivalence, RTL match,
crossings, slack in both modes at the slow and fast corners, electrical,
clocks, routing, antennas, IR drop, power, DRC and LVS, and fails the
all-module mutant bar (22 of 30 caught against 26). That item and three
targets of the project's own checks stand open in `signoff/pending` with
their figures: estimated against extracted wire delay per layer, stage
against sign-off slack, and overall utilization. The run record
`runs/r06_signoff_and_freeze.rst` gives the details, and `runs/runs.rst` the
table of runs.

## Targets

The following table gives the specification's targets against the figures
of layout run L19 and its sign-off run, unless another run is named.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.443 ns worst slack (func; shift +4.91) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.097 ns worst | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2 | 2760 x 2300 um, 6.35 mm2; 50.1% placed, 53.6% routed | open (utilization) |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.054% (0.98 mV), fed over every met5 pin, no bump map | met |
| DRX idle standard-cell power | at most 15% of full load | 13.1 mW against 149.7 mW, 8.7% | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.754, met2 0.864, met3 0.962, met4 1.241 | open |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 146 of 200 beyond 0.25 ns | open |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 22 of 30, 16 of 20 | open |
| Coverage | 90% of lines and branches | 97.97% lines, 96.52% branches | met |
| DRC and LVS | no marker | KLayout DRC and Magic/Netgen LVS pass | met |

## Building

The test command, which CI runs through `.ci/run`:

    make ci

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make views` (GDS, LEF, Liberty, netlist, SPEF
and SDC of the block) and `make signoff` (the whole sign-off run, outside
CI). `build/` may be a link to a cache folder; every stage is redone when
the content of its inputs changes.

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
