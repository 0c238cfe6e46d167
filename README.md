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
90,405 synthesized cells, twelve SRAM macros) on a 2710 x 2240 um die
(6.07 mm2, 56.8% of the free rows placed). It is **not signed off**. The
latest layout run, L21 (commit 9edbba4, record
`runs/r07_outline_eco_supply.rst`), passes every layout check of a sign-off
run limited to them: slack in both modes at three corners, electrical,
clocks, crossings, equivalence, RTL match, routing, antennas, IR drop fed at
the met5 strap ends, power, DRC, LVS and the outline goal. The last complete
sign-off run (L19, figures in `runs/signoff.csv`) failed only the
all-module mutant bar (22 of 30 caught against 26). That item and two
targets of the project's own checks stand open in `signoff/pending` with
their figures and reasons:

| Open item | Figure | Reason |
|---|---|---|
| Mutants, all modules | 22 of 30 caught (L19), 26 needed | five survivors change timing that the bench does not yet check against an exactly stated interface |
| Wire correlation | median estimated over extracted delay met1 0.754 to met4 1.241 (L19), within 10% needed | per-layer factors from medians do not hold from one layout to the next; a joint fit of R, C and via resistance is in progress |
| Stage correlation | 146 of 200 worst endpoints beyond 0.25 ns of sign-off (L19) | global route reads 0.337 ns pessimistic on average; stage margins are still the 2.5 ns allowance |

No clean-checkout sign-off run and no release run have been made on the
current outline. The hand-off views (`make views`) are built from the final
database but their read-back is not yet part of the flow.

## Targets

The following table gives the specification's targets against the figures
of layout run L21 (commit 9edbba4) and its sign-off run of the layout checks,
unless another run is named.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60 with 5% OCV, 0.28 ns uncertainty | 106 MHz (9.433 ns) | +0.434 ns worst slack (func; shift +4.70) | met |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 50 ps uncertainty | no negative slack | +0.093 ns worst | met |
| Sample clock, asynchronous | 15.36 MHz | timed, crossings through synchronizers | met |
| Scan shift mode | 25 MHz, 8 chains | slack met; shift test 8 of 8 chains | met |
| I/O budgets at the mean clock arrival | rx 29 ns in; host 4.2 in / 3.8 out; sym 4.7 out, ready 4.2 in | in the SDC, sign-off's sdc check | met |
| Outline | 1.2:1, 55% utilization, under 7 mm2; goal at most 6,150,000 um2 | 2710 x 2240 um, 6.07 mm2; 56.8% placed, 60.6% routed | met |
| Layers | signals met1-met4, power met4-met5 | routing and layer rules pass | met |
| Static IR drop, 8 mW per SRAM | 3% per rail | 0.66% (11.8 mV), fed at both ends of every met5 strap | met |
| DRX idle standard-cell power | at most 15% of full load | 13.1 mW against 149.7 mW, 8.7% (L19) | met |
| Estimated wire delay, routed nets over 100 um | within 10% of extracted per layer | median ratio met1 0.754, met2 0.864, met3 0.962, met4 1.241 (L19) | open |
| Stage margins | no endpoint meeting a margin fails; 200 worst after global route within 0.25 ns | none fails; 146 of 200 beyond 0.25 ns (L19) | open |
| Throughput | at most 27.6 core cycles per chip | 26.292 (capacity run) | met |
| Mutants | 26 of 30, 14 of 20 in control | 22 of 30, 16 of 20 (L19) | open |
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
