#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Sign-off power of a layout, by unit and register group
# ============================================================================
#
# Reads the final DEF (cells and connectivity), sign-off's per-instance power
# (power/instances.tsv) and the workload activity that power was computed
# with (activity/activity.tcl), and writes:
#   UNITS.csv   each unit: registers, register power, clock-network power
#               assigned to the unit by the registers it clocks, logic power
#   GROUPS.csv  each register group (a register name without its bit index):
#               bits, power, and the share of clock cycles in which a bit of
#               it changes, as the mean and the largest over its bits
#   MACROS.csv  each SRAM: power and the share of cycles in which it is
#               selected (csb0 low)
#
# A register's change share is the toggle rate of its Q pin over the clock's
# cycle rate. It is a lower bound of the share of cycles in which the
# register loads: a load of an equal value changes nothing.
#
# Usage: power_breakdown.py DEF INSTANCES.tsv ACTIVITY.tcl OUT_PREFIX

import collections
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "Z"}
CLOCK_INPUTS = {"CLK", "GATE_N", "clk0", "clk1"}


def fail(text):
    print(f"power_breakdown: FAIL {text}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    match = re.match(r"((?:g_\w+\[\d+\]\.)?u_[A-Za-z0-9_]+)\.", name)
    if match:
        return match.group(1)
    return None


def group_of(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    return base


def read_def(path):
    cells, nets = {}, []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                if current:
                    nets.append(current)
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    cells[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    if current:
                        nets.append(current)
                    current = [unescape(stripped.split()[1]), []]
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                if current is None or stripped.startswith(("+", "NEW")):
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    current[1].append((unescape(inst), pin))
    if not cells or not nets:
        fail(f"{path}: no COMPONENTS or NETS section read")
    return cells, nets


def read_power(path):
    power = {}
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{path}: unparsed line {row}")
            power[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[4]), float(row[5]))
    if not power:
        fail(f"{path}: no instance")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue  # the loop that applies the values
            match = pattern.match(line)
            if not match:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        fail(f"{path}: no activity of clk")
    return activity


def is_register(cell):
    return re.search(r"__(s?df|edf)", cell) is not None


def is_clock_cell(cell):
    return re.search(r"__(clkbuf|clkinv|clkdlybuf|sdlclkp|dlclkp)", cell) is not None


def main():
    if len(sys.argv) != 5:
        fail("usage: power_breakdown.py DEF INSTANCES.tsv ACTIVITY.tcl OUT_PREFIX")
    def_path, power_path, activity_path, prefix = sys.argv[1:]
    cells, nets = read_def(def_path)
    power = read_power(power_path)
    activity = read_activity(activity_path)
    cycles_per_s = activity["clk"][0] / 2.0

    missing = [name for name in cells if name not in power and not cells[name].startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap", "sky130_ef_sc_hd__decap"))]
    if len(missing) > 0.01 * len(cells):
        fail(f"{len(missing)} cells of the DEF have no power, e.g. {missing[:3]}")

    # Connectivity: the driver of each net and its loads.
    driver_of_net, loads_of_net, nets_of_inst = {}, {}, collections.defaultdict(list)
    for name, pins in nets:
        loads = []
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS or pin.startswith(("dout",)):
                driver_of_net[name] = inst
            else:
                loads.append((inst, pin))
            nets_of_inst[inst].append(name)
        loads_of_net[name] = loads
    out_nets = collections.defaultdict(list)
    for name, inst in driver_of_net.items():
        out_nets[inst].append(name)

    # Units of registers and macros by name.
    unit = {}
    for name, cell in cells.items():
        if is_register(cell) or cell.startswith("sky130_sram"):
            unit[name] = unit_of(name) or "top"

    # Clock network: cells that reach register or macro clock pins through
    # clock cells alone; each is assigned to units by the sinks below it.
    clock_sinks = {}

    def sinks_below(inst, depth=0):
        if inst in clock_sinks:
            return clock_sinks[inst]
        counts = collections.Counter()
        for net in out_nets.get(inst, []):
            for load, pin in loads_of_net.get(net, []):
                cell = cells.get(load, "")
                if is_register(cell) or cell.startswith("sky130_sram") or "dlxtn" in cell or "dlxtp" in cell:
                    if pin in CLOCK_INPUTS or pin == "GATE" and ("dlxt" in cell):
                        counts[unit.get(load, unit_of(load) or "top")] += 1
                elif is_clock_cell(cell) or (re.search(r"__(buf|inv)_", cell) and depth < 64 and pin == "A"):
                    if pin in ("A", "CLK"):
                        counts.update(sinks_below(load, depth + 1))
        clock_sinks[inst] = counts
        return counts

    clock_cells = [name for name, cell in cells.items() if is_clock_cell(cell)]
    for name in clock_cells:
        sinks_below(name)

    # Logic: each cell takes the unit of the register or macro that its
    # output reaches first, else of the one that drives it.
    logic_unit = {}
    frontier = collections.deque()
    for name in unit:
        frontier.append(name)
    backward = collections.defaultdict(list)
    for name, loads in loads_of_net.items():
        drv = driver_of_net.get(name)
        if drv is None:
            continue
        for load, _ in loads:
            backward[load].append(drv)
    labelled = dict(unit)
    while frontier:
        inst = frontier.popleft()
        for drv in backward.get(inst, []):
            if drv not in labelled and not is_register(cells.get(drv, "")):
                labelled[drv] = labelled[inst]
                frontier.append(drv)

    units = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name in unit and is_register(cell):
            units[unit[name]]["registers"] += 1
            units[unit[name]]["register_mw"] += total * 1e3
        elif cell.startswith("sky130_sram"):
            units[unit.get(name, "top")]["macro_mw"] += total * 1e3
        elif is_clock_cell(cell) or name in clock_sinks and clock_sinks[name]:
            counts = clock_sinks.get(name) or sinks_below(name)
            whole = sum(counts.values())
            if whole == 0:
                units["(clock, no sink)"]["clock_mw"] += total * 1e3
                continue
            for target, count in counts.items():
                units[target]["clock_mw"] += total * 1e3 * count / whole
            if "sdlclkp" in cell:
                units[unit_of(name) or "top"]["clock_gates"] += 1
        else:
            units[labelled.get(name, "(unassigned)")]["logic_mw"] += total * 1e3

    with open(prefix + "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "registers", "register_mw", "clock_mw", "logic_mw", "macro_mw", "total_mw"])
        for name, row in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k.endswith("_mw"))):
            total = row["register_mw"] + row["clock_mw"] + row["logic_mw"] + row["macro_mw"]
            writer.writerow([name, row["registers"], f"{row['register_mw']:.3f}", f"{row['clock_mw']:.3f}",
                             f"{row['logic_mw']:.3f}", f"{row['macro_mw']:.3f}", f"{total:.3f}"])

    groups = collections.defaultdict(lambda: [0, 0.0, [], ""])
    for name, cell in cells.items():
        if not is_register(cell):
            continue
        key = (unit[name], group_of(name))
        q = activity.get(name + ".Q")
        share = q[0] / 2.0 / cycles_per_s if q else float("nan")
        clock = activity.get(name + ".CLK")
        groups[key][0] += 1
        groups[key][1] += power.get(name, ("", 0, 0, 0, 0))[4] * 1e3
        groups[key][2].append((share, clock[0] / 2.0 / cycles_per_s if clock else float("nan")))
        groups[key][3] = "enable" if "DFFE" in name or "DFFCE" in name else "every cycle"
    with open(prefix + "groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "group", "bits", "load", "register_mw", "change_share_mean", "change_share_max", "clocked_share"])
        for (unit_name, group), (bits, mw, shares, kind) in sorted(groups.items()):
            changes = [s for s, _ in shares if s == s]
            clocked = [c for _, c in shares if c == c]
            writer.writerow([unit_name, group, bits, kind, f"{mw:.4f}",
                             f"{sum(changes) / len(changes):.4f}" if changes else "nan",
                             f"{max(changes):.4f}" if changes else "nan",
                             f"{sum(clocked) / len(clocked):.4f}" if clocked else "nan"])

    with open(prefix + "macros.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["macro", "power_mw", "selected_share", "clocked_share"])
        for name, cell in sorted(cells.items()):
            if not cell.startswith("sky130_sram"):
                continue
            csb = activity.get(name + ".csb0")
            clock = activity.get(name + ".clk0")
            if csb is None or clock is None:
                fail(f"no activity of {name}.csb0 or .clk0")
            writer.writerow([name, f"{power[name][4] * 1e3:.3f}", f"{1.0 - csb[1]:.4f}", f"{clock[0] / 2.0 / cycles_per_s:.4f}"])
    print(f"power_breakdown: {len(cells)} cells, {len(nets)} nets, {len(clock_cells)} clock cells, written {prefix}units.csv, groups.csv, macros.csv")


if __name__ == "__main__":
    main()
