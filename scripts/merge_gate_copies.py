#!/usr/bin/env python3
# ============================================================================
# merge_gate_copies.py  local clock gate copies folded into their originals
# ============================================================================

# The tree stage cuts widely spread local gates into copies named
# ORIGINAL_part_N. Each copy is dropped from a copy of the netlist and its
# registers move to the original's output, once its clock, enable and test
# enable are shown to come from the original's nets through buffers and
# pairs of inverters alone, so that the two gates are one function. Any other
# copy fails the run.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
GATE = re.compile(r"__sdlclkp_\d+$")
COPY = re.compile(r"^(.*)_part_\d+$")


def fail(message):
    print(f"merge_gate_copies: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.start(), match.end())
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = name
    if not instances:
        fail(f"no cell instance read from {arguments.netlist}")

    # Source of a net behind buffers and inverters, with its polarity
    def source_of(net):
        inverted = False
        for _ in range(500):
            if net not in drivers:
                break
            master, pins, _, _ = instances[drivers[net]]
            if "A" not in pins or not (BUFFER.search(master) or INVERTER.search(master)):
                break
            if INVERTER.search(master):
                inverted = not inverted
            net = pins["A"]
        return net, inverted

    spans = []
    outputs = {}
    for name, (master, pins, start, end) in instances.items():
        copy = COPY.match(name)
        if not copy or not GATE.search(master):
            continue
        original = copy.group(1)
        if original not in instances or not GATE.search(instances[original][0]):
            fail(f"{name} has no clock gate {original}")
        original_pins = instances[original][1]
        for pin in ("CLK", "GATE", "SCE", "GCLK"):
            if pin not in pins or pin not in original_pins:
                fail(f"{name} or {original} has no pin {pin}")
        for pin in ("CLK", "GATE", "SCE"):
            if source_of(pins[pin]) != source_of(original_pins[pin]):
                fail(f"{name}: {pin} comes from {source_of(pins[pin])}, "
                     f"{original}'s from {source_of(original_pins[pin])}")
        outputs[pins["GCLK"]] = original_pins["GCLK"]
        spans.append((start, end))

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net in outputs:
            target = outputs[net] + (" " if outputs[net].startswith("\\") else "")
            return f".{match.group(1)}({target})"
        return match.group(0)

    text = PIN.sub(rename, text)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"merge_gate_copies: {len(spans)} copies of local clock gates merged")


if __name__ == "__main__":
    main()
