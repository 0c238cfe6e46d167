#!/usr/bin/env python3
# ============================================================================
# flow_gate.py  Final-stage figures of the flow against open items
# ============================================================================
"""Reads the final stage's log and fails on router DRC markers, antenna
violations or negative slack that signoff/pending does not list (keys
flow:drc, flow:antenna, flow:setup, flow:hold)."""

import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    log = Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout/final/final.log")
    pending = pending_keys(Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending"))
    if not log.is_file():
        print(f"flow_gate: FAIL no final log {log}")
        return 1
    text = log.read_text()

    # Figures
    drc = re.findall(r"check_drc: (\d+) violations", text)
    antenna = re.findall(r"^antenna nets (\d+)$", text, re.M)
    scenes = re.findall(r"^scene (\S+)\s+setup\s+(\S+)\s+hold\s+(\S+)$", text, re.M)
    missing = [name for name, found in (("check_drc", drc), ("antenna nets", antenna), ("scene slacks", scenes)) if not found]
    if missing:
        print(f"flow_gate: FAIL report lines missing: {', '.join(missing)}")
        return 1

    failures = []

    def judge(key, ok, figure):
        state = "PASS" if ok else ("OPEN" if key in pending else "FAIL")
        print(f"{key:14s} {state}  {figure}")
        if state == "FAIL":
            failures.append(key)

    judge("flow:drc", int(drc[-1]) == 0, f"{drc[-1]} router DRC markers")
    judge("flow:antenna", int(antenna[-1]) == 0, f"{antenna[-1]} antenna nets")
    try:
        setup = min(float(s) for _, s, _ in scenes)
        hold = min(float(h) for _, _, h in scenes)
    except ValueError:
        print("flow_gate: FAIL unparsed slack in the scene lines")
        return 1
    judge("flow:setup", setup >= 0.0, f"worst setup slack {setup:.3f} ns over {len(scenes)} scenes")
    judge("flow:hold", hold >= 0.0, f"worst hold slack {hold:.3f} ns over {len(scenes)} scenes")

    if failures:
        print(f"flow_gate: FAIL {', '.join(failures)}")
        return 1
    print("flow_gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
