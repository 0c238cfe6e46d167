# LUGO-RAKE

LUGO-RAKE is the resampling finger tracker of a WCDMA modem, one flat block
on sky130hd. Two antennas' samples at 15.36 Msps cross into a 106 MHz core,
where one timing NCO steers two cubic Farrow resamplers to eight phases per
chip. Twelve sample banks and deskew banks (sky130 SRAM macros) hold the
chips and the weighted symbols. Twelve finger engines despread the pilot and
one dedicated channel per antenna, a shared tracker keeps them on their
paths, and a combiner delivers the symbol stream to the decoder. The host
configures the block through packets on a 32-bit link.

![Routed layout](doc/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports, packets and registers are in [doc/interface.rst](doc/interface.rst),
and the plan review is in [doc/design_review.rst](doc/design_review.rst).

## Status

STATUS_PLACEHOLDER

## Targets

TARGETS_PLACEHOLDER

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
