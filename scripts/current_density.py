#!/usr/bin/env python3
# ===========================================================================
# current_density.py  supply current density against the kit's limits
# ===========================================================================
"""Judge each segment of sign-off's supply current files against the
technology LEF's average DC current limits.

usage: current_density.py TECH_LEF SHAPES CURRENT_CSV [CURRENT_CSV ...]

A wire segment is judged per um of the width of the supply shape that
carries it, a via per cut of the via array at its node. Ends with
'current_density: PASS' or 'current_density: FAIL reason'.
"""

import csv
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 0.002
BUCKET = 20.0


class CheckError(Exception):
    pass


def read_limits(path):
    """Average DC limits per layer: (kind, value), mA per um or per cut."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    limits = {}
    order = []
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        lines = [line for line in body.splitlines() if "DCCURRENTDENSITY" in line]
        if not lines:
            continue
        value = re.match(r"^\s*DCCURRENTDENSITY AVERAGE ([0-9.]+) ;", lines[0])
        if len(lines) != 1 or not value:
            raise CheckError(f"unparsed current limit of {name}: {lines[0].strip()}")
        limits[name] = (kind.group(1), float(value.group(1)))
    return limits, order


def cut_between(order, limits, lower, upper):
    """The cut layer between two routing layers in the LEF's order."""
    try:
        first, second = sorted((order.index(lower), order.index(upper)))
    except ValueError:
        raise CheckError(f"unknown layer in a via segment {lower}-{upper}")
    cuts = [name for name in order[first + 1:second] if limits.get(name, ("", 0))[0] == "CUT"]
    if second - first != 2 or len(cuts) != 1:
        raise CheckError(f"no single cut layer between {lower} and {upper}")
    return cuts[0]


class Shapes:
    def __init__(self, path):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.count = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                net, kind, layer = fields[0:3]
                box = tuple(float(value) for value in fields[3:7])
                if kind in ("wire", "pin") and len(fields) in (7, 8):
                    self.add(self.wires[net], layer, box, None)
                elif kind == "via" and len(fields) == 10:
                    self.add(self.vias[net], layer, box, int(fields[7]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"unparsed line {number} of {path}: {line}")
            self.count += 1
        if not self.count:
            raise CheckError(f"no shapes in {path}")

    @staticmethod
    def add(table, layer, box, cuts):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for by in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                table[layer, bx, by].append((box, cuts))

    @staticmethod
    def near(table, layer, x, y):
        return table.get((layer, int(x // BUCKET), int(y // BUCKET)), [])

    def via_cuts(self, net, cut, x, y):
        found = [cuts for (x0, y0, x1, y1), cuts in self.near(self.vias[net], cut, x, y)
                 if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE]
        return sum(found)

    def wire_width(self, net, layer, start, end):
        """Least width of the shapes that carry the segment, or None."""
        (xa, ya), (xb, yb) = start, end
        horizontal = abs(ya - yb) <= TOLERANCE
        if not horizontal and abs(xa - xb) > TOLERANCE:
            raise CheckError(f"{net} {layer} segment {start} {end} is not straight")
        low, high = (min(xa, xb), max(xa, xb)) if horizontal else (min(ya, yb), max(ya, yb))
        spans = []
        seen = set()
        step = BUCKET / 2
        position = low
        while True:
            x, y = (position, ya) if horizontal else (xa, position)
            for box, _ in self.near(self.wires[net], layer, x, y):
                if box in seen:
                    continue
                seen.add(box)
                x0, y0, x1, y1 = box
                if horizontal and y0 - TOLERANCE <= ya <= y1 + TOLERANCE:
                    spans.append((x0, x1, y1 - y0))
                elif not horizontal and x0 - TOLERANCE <= xa <= x1 + TOLERANCE:
                    spans.append((y0, y1, x1 - x0))
            if position >= high:
                break
            position = min(position + step, high)
        # The widest shape over each stretch carries it; the segment's width
        # is the least of those along its length.
        points = sorted({low, high} | {value for span in spans for value in span[:2] if low < value < high})
        width = None
        for left, right in zip(points, points[1:] or points):
            middle = (left + right) / 2
            over = [span[2] for span in spans if span[0] - TOLERANCE <= middle <= span[1] + TOLERANCE]
            if not over:
                return None
            width = max(over) if width is None else min(width, max(over))
        return width


def judge(tech_lef, shapes_path, csv_paths):
    limits, order = read_limits(tech_lef)
    if not limits:
        raise CheckError(f"no DCCURRENTDENSITY in {tech_lef}")
    shapes = Shapes(shapes_path)
    failures = []
    for path in csv_paths:
        net = path.rsplit("/", 1)[-1].split(".")[0]
        if net not in shapes.wires:
            raise CheckError(f"{net} has no shapes in {shapes_path}")
        worst = {}
        over = defaultdict(int)
        segments = 0
        try:
            handle = open(path, newline="")
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                raise CheckError(f"unexpected header in {path}: {header}")
            for number, row in enumerate(reader, 2):
                try:
                    layer_a, xa, ya, layer_b, xb, yb, current = row
                    start = (float(xa), float(ya))
                    end = (float(xb), float(yb))
                    milliamps = abs(float(current)) * 1e3
                except ValueError:
                    raise CheckError(f"unparsed line {number} of {path}: {row}")
                segments += 1
                if layer_a == layer_b:
                    layer = layer_a
                    if layer not in limits:
                        raise CheckError(f"no current limit for {layer} ({path} line {number})")
                    width = shapes.wire_width(net, layer, start, end)
                    if not width:
                        raise CheckError(f"{path} line {number}: no {net} shape on {layer} carries {start} to {end}")
                    density = milliamps / width
                    unit = f"{density:.3f} mA/um on {width:.2f} um"
                else:
                    # The solver ties a via to the nearest node of each
                    # wire, so the via lies at either end, or where the
                    # two wires' lines cross.
                    layer = cut_between(order, limits, layer_a, layer_b)
                    if layer not in limits:
                        raise CheckError(f"no current limit for {layer} ({path} line {number})")
                    cuts = 0
                    for place in (end, start, (start[0], end[1]), (end[0], start[1])):
                        cuts = shapes.via_cuts(net, layer, *place)
                        if cuts:
                            break
                    if not cuts:
                        raise CheckError(f"{path} line {number}: no {net} {layer} via at {start} or {end}")
                    density = milliamps / cuts
                    unit = f"{density:.3f} mA per cut of {cuts}"
                ratio = density / limits[layer][1]
                if ratio > 1.0:
                    over[layer] += 1
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, unit, start, milliamps)
        if not segments:
            raise CheckError(f"no segments in {path}")
        print(f"{net}: {segments} segments")
        for layer in order:
            if layer in worst:
                ratio, unit, (x, y), milliamps = worst[layer]
                print(f"  {layer:5s} worst {ratio * 100:6.1f}% of {limits[layer][1]:g}  "
                      f"{milliamps:.3f} mA, {unit}, at ({x:.2f}, {y:.2f})  over: {over[layer]}")
                if over[layer]:
                    failures.append(f"{net} {layer} {over[layer]}")
    return failures


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip())
        print("current_density: FAIL wrong arguments")
        return 1
    try:
        failures = judge(argv[1], argv[2], argv[3:])
    except CheckError as error:
        print(f"current_density: FAIL {error}")
        return 1
    if failures:
        print("current_density: FAIL over the limit: " + ", ".join(failures))
        return 1
    print("current_density: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
