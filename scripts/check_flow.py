#!/usr/bin/env python3
"""Fail on router violations or negative slack of the flow that the open items do not list."""

import argparse
import fnmatch
import os
import sys

DESIGN = "ddma_sep"

# Scene names of the flow against the corner names of sign-off's items.
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_summary(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: no flow summary {path}")
    slacks, figures = [], {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "slack" and len(words) == 5:
            scene, check, worst, total = words[1:]
            mode, corner = scene.rsplit("_", 1)
            slacks.append((mode, CORNERS[corner], check, float(worst), float(total)))
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
    if not slacks or "router_violations" not in figures:
        raise SystemExit(f"FAIL: {path} lacks the slack or the router figures")
    return slacks, figures


def read_pending(path):
    """Keys of the open items; a missing list has none."""
    if not os.path.isfile(path):
        return []
    keys = []
    for line in open(path):
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def listed(keys, check, item):
    for key in keys:
        parts = key.split(":")
        if not fnmatch.fnmatchcase(DESIGN, parts[0]) or len(parts) < 2 or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    slacks, figures = read_summary(args.summary)
    keys = read_pending(args.pending)

    failures = []
    for mode, corner, check, worst, total in slacks:
        item = f"{check}/{mode}/{corner}"
        line = f"{item}: worst {worst:.3f} ns, total {total:.3f} ns"
        if worst >= 0:
            print(f"pass  {line}")
        elif key := listed(keys, "slack", item):
            print(f"open  {line} (listed as {key})")
        else:
            failures.append(line)
    violations = int(figures["router_violations"])
    line = f"router violations: {violations}"
    if not violations:
        print(f"pass  {line}")
    elif key := listed(keys, "routing", "rules/*"):
        print(f"open  {line} (listed as {key})")
    else:
        failures.append(line)

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"cells {figures.get('cells', 0):.0f}, utilization {figures.get('utilization', 0):.1%}")
    print("flow check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
