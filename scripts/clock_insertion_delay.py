#!/usr/bin/env python3
# ===========================================================================
# clock_insertion_delay.py  clk insertion delay of sign-off and the slow view
# ===========================================================================

# Usage: clock_insertion_delay.py REPORT_JSON SLOW_LIB
# REPORT_JSON is sign-off's report of the layout, SLOW_LIB the block's slow
# timing view of the same layout.

import json
import re
import sys

KEY = "clock_insertion_delay"

# Release 1.7's figures, which the block keeps as its targets
MEAN_LIMIT_NS = 5.23
VIEW_LIMIT_NS = 5.19
MEAN_FIGURE = "clock_arrival_clk_func_ss_100C_1v60_ns"


def fail(reason):
    print(f"{KEY}: FAIL {reason}")
    sys.exit(1)


def view_max_path(path):
    """Largest clk tree path of the view, at the first input slew of its table."""
    with open(path) as channel:
        text = channel.read()
    pin = re.search(r"\bpin\s*\(\s*\"?clk\"?\s*\)\s*\{", text)
    if not pin:
        fail(f"{path} has no pin clk")
    timing = re.search(r"timing_type\s*:\s*max_clock_tree_path\s*;", text[pin.end():])
    if not timing:
        fail(f"{path} has no max_clock_tree_path on clk")
    start = pin.end() + timing.end()
    values = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", text[start:])
    if not values:
        fail(f"{path}: unparsed max_clock_tree_path table of clk")
    try:
        return float(values.group(1).split(",")[0])
    except ValueError:
        fail(f"{path}: unparsed max_clock_tree_path value {values.group(1)}")


def main():
    if len(sys.argv) != 3:
        fail("usage: clock_insertion_delay.py REPORT_JSON SLOW_LIB")
    report_path, lib_path = sys.argv[1:]
    try:
        with open(report_path) as channel:
            figures = json.load(channel)["figures"]
        mean = float(figures[MEAN_FIGURE])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no figure {MEAN_FIGURE} ({error})")
    try:
        view = view_max_path(lib_path)
    except OSError as error:
        fail(str(error))

    failed = []
    for name, value, limit in (("sign-off mean clk arrival at ss_100C_1v60", mean, MEAN_LIMIT_NS),
                               ("slow view's largest clk tree path", view, VIEW_LIMIT_NS)):
        state = "PASS" if value <= limit else "FAIL"
        print(f"{name}: {value:.3f} ns, at most {limit:.2f} ns  {state}")
        if state == "FAIL":
            failed.append(f"{name} {value:.3f} ns")
    if failed:
        fail(", ".join(failed))
    print(f"{KEY}: PASS")


if __name__ == "__main__":
    main()
