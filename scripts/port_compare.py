#!/usr/bin/env python3
# ============================================================================
# port_compare.py
# Port traces of two RTL versions, compared run by run
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

SIDES = ("base", "design")
HEX = re.compile(r"[0-9a-fxz]+")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def base_faults(path):
    """Case name and fault of every case that the base RTL is known to fail."""
    faults = {}
    if path is None:
        return faults
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ValueError(f"unparsed line in {path}: {line}")
        faults[fields[0]] = fields[1]
    return faults


def bench_runs(design_json, faults=None):
    """Name, plusargs and expected base fault of each run. A further case
    that the base is known to fail is split off into a run of its own."""
    design = json.loads(Path(design_json).read_text())
    faults = faults or {}
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        words = plusargs.split()
        known = [word for word in words if word.startswith("+next=") and word[len("+next="):] in faults]
        if not known:
            runs.append((run_name(plusargs), plusargs, None))
            continue
        own = " ".join(word for word in words if word not in known)
        runs.append((run_name(own), own, None))
        for word in known:
            case = word[len("+next="):]
            runs.append((run_name(f"+test={case}"), f"+test={case}", faults[case]))
    return runs


def top_outputs(root):
    """Output ports of the top module, from its ANSI header."""
    design = json.loads((Path(root) / "design.json").read_text())
    top = design["top"]
    for name in design["files"]:
        text = (Path(root) / name).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S)
        if not match:
            continue
        outputs = []
        direction = None
        for item in match.group(2).split(","):
            words = item.split()
            if words and words[0] in ("input", "output", "inout"):
                direction = words[0]
            names = re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*$", item.strip())
            if direction == "output" and names:
                outputs.append(names[0])
        return outputs
    raise TraceError(f"no module {top} in the files of {root}/design.json")


# ----------------------------------------------------------------------------
# Runs and traces
# ----------------------------------------------------------------------------

def run_problem(folder, name):
    """Why a run of one side is unusable, or None."""
    status_path = folder / f"{name}.status"
    log_path = folder / f"{name}.log"
    if not status_path.is_file() or not log_path.is_file():
        return "never ran"
    status = status_path.read_text().strip()
    if status == "124":
        return "timed out"

    # The simulator closes with report lines that start with "- ".
    lines = [line for line in log_path.read_text(errors="replace").splitlines()
             if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "nothing"
    if status != "0":
        return f"exit status {status}, last line: {last}"
    if last != "BENCH PASS":
        return f"last line is not BENCH PASS: {last}"
    errors = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    if errors:
        return f"ended with BENCH PASS after an error: {errors[0][:120]}"
    return None


def read_trace(path):
    """Columns by clock and the edge lines, checked as they are read."""
    if not path.is_file():
        raise TraceError(f"{path} is missing")
    text = path.read_text(errors="replace")
    if not text:
        raise TraceError(f"{path} is empty")
    if not text.endswith("\n"):
        raise TraceError(f"{path} ends in the middle of a line")

    columns = {}
    edges = []
    last_time = -1
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and words[0] == "ports" and not edges and len(words) > 2:
            columns[words[1]] = words[2:]
            continue
        if len(words) < 2 or words[0] not in columns or not words[1].isdigit():
            raise TraceError(f"{path} line {number} is not an edge line: {line[:80]}")
        if len(words) != len(columns[words[0]]) + 2 or not all(HEX.fullmatch(word) for word in words[2:]):
            raise TraceError(f"{path} line {number} does not match the columns of {words[0]}: {line[:80]}")
        time = int(words[1])
        if time < last_time:
            raise TraceError(f"{path} line {number} goes back in time")
        last_time = time
        edges.append(words)
    if not edges:
        raise TraceError(f"{path} has no edge line")
    return columns, edges


def first_difference(traces):
    """The first edge at which the two traces differ, or None."""
    (base_columns, base_edges), (design_columns, design_edges) = traces["base"], traces["design"]
    if base_columns != design_columns:
        return "the traces have different columns"
    for base, design in zip(base_edges, design_edges):
        if base == design:
            continue
        if base[:2] != design[:2]:
            return f"first difference: {base[0]} edge at {base[1]} ps in base, {design[0]} edge at {design[1]} ps in design"
        names = base_columns[base[0]]
        ports = [f"{port} {old} -> {new}" for port, old, new in zip(names, base[2:], design[2:]) if old != new]
        return f"first difference at {base[0]} edge {base[1]} ps: {', '.join(ports)}"
    if len(base_edges) != len(design_edges):
        return f"{len(base_edges)} edges in base, {len(design_edges)} in design"
    return None


def compare_run(work, name, outputs, fault=None):
    """One line for the run, and whether it passed. A run of a known base
    fault passes when the base fails the testbench and the design passes."""
    problems = []
    traces = {}
    for side in SIDES:
        folder = work / "runs" / side
        problem = run_problem(folder, name)
        if fault is not None and side == "base":
            if problem is None:
                problems.append(f"base run passed, so the known fault ({fault}) no longer shows")
            else:
                log = (folder / f"{name}.log").read_text(errors="replace") if (folder / f"{name}.log").is_file() else ""
                failures = [line for line in log.splitlines() if line.startswith("BENCH FAIL")]
                if failures:
                    base_failure = failures[0][:160]
                else:
                    problems.append(f"base run {problem}, with no BENCH FAIL line")
        elif problem:
            problems.append(f"{side} run {problem}")
        try:
            columns, edges = read_trace(folder / f"{name}.trace")
        except TraceError as error:
            problems.append(str(error))
            continue
        traced = {port for names in columns.values() for port in names}
        missing = [port for port in outputs[side] if port not in traced]
        if missing:
            problems.append(f"{side} trace lacks the outputs {' '.join(missing)}")
        traces[side] = (columns, edges)

    # A difference is named even where a run failed, since it shows where
    # the two designs part.
    difference = first_difference(traces) if len(traces) == len(SIDES) else None
    if fault is not None:
        if problems:
            return "; ".join(problems), False
        if difference is None:
            return f"the traces are the same, although the base failed ({base_failure})", False
        return f"differs as the known base fault explains ({fault}): {difference}; base {base_failure}", True
    if difference:
        problems.insert(0, difference)
    if problems:
        return "; ".join(problems), False

    edges = traces["base"][1]
    clock_edges = sum(1 for edge in edges if edge[0] == "clk")
    return f"identical, {clock_edges} clk edges, {len(edges) - clock_edges} sample_clk edges", True


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def list_runs(arguments):
    for name, plusargs, _ in bench_runs(arguments.design_json, base_faults(arguments.faults)):
        print(name, plusargs)
    return 0


def list_files(arguments):
    design = json.loads((Path(arguments.root) / "design.json").read_text())
    print(" ".join(str(Path(arguments.root) / name) for name in design["files"]))
    return 0


def compare(arguments):
    work = Path(arguments.work)
    try:
        runs = bench_runs(arguments.design_json, base_faults(arguments.faults))
    except (OSError, ValueError) as error:
        print(f"port_equivalence: FAIL {error}")
        return 1
    if not runs:
        print("port_equivalence: FAIL design.json lists no bench run")
        return 1
    try:
        outputs = {"base": top_outputs(arguments.base), "design": top_outputs(arguments.design)}
    except (OSError, ValueError, KeyError, TraceError) as error:
        print(f"port_equivalence: FAIL {error}")
        return 1
    if not outputs["base"] or not outputs["design"]:
        print("port_equivalence: FAIL no output port found in a top module")
        return 1
    if outputs["base"] != outputs["design"]:
        print(f"port_equivalence: FAIL the outputs differ: base {' '.join(outputs['base'])}, "
              f"design {' '.join(outputs['design'])}")
        return 1

    failed = []
    for name, _, fault in runs:
        try:
            verdict, passed = compare_run(work, name, outputs, fault)
        except (OSError, TraceError) as error:
            verdict, passed = str(error), False
        print(f"{name}: {'PASS' if passed else 'FAIL'} {verdict}")
        if not passed:
            failed.append(name)

    if failed:
        print(f"port_equivalence: FAIL {len(failed)} of {len(runs)} runs differ or failed: {' '.join(failed)}")
        return 1
    known = sum(1 for _, _, fault in runs if fault is not None)
    print(f"port_equivalence: PASS {len(runs)} runs, {len(outputs['base'])} outputs"
          + (f", {known} of them differing by a known base fault" if known else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of two RTL versions.")
    commands = parser.add_subparsers(dest="command", required=True)

    runs = commands.add_parser("runs", help="name and plusargs of each bench run")
    runs.add_argument("design_json")
    runs.add_argument("--faults", help="cases that the base RTL is known to fail")
    runs.set_defaults(action=list_runs)

    files = commands.add_parser("files", help="RTL files of a design folder")
    files.add_argument("root")
    files.set_defaults(action=list_files)

    check = commands.add_parser("compare", help="compare the traces of every run")
    check.add_argument("design_json", help="the bench's design.json, which lists the runs")
    check.add_argument("work", help="folder with runs/base and runs/design")
    check.add_argument("base", help="folder with the base design.json and rtl/")
    check.add_argument("design", help="folder with the compared design.json and rtl/")
    check.add_argument("--faults", help="cases that the base RTL is known to fail")
    check.set_defaults(action=compare)

    arguments = parser.parse_args()
    return arguments.action(arguments)


if __name__ == "__main__":
    sys.exit(main())
