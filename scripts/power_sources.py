#!/usr/bin/env python3
# =============================================================================
# power_sources.py
# Writes the top's drop-analysis feed points from its bumps
# =============================================================================
"""Rewrites the [power] table at the end of signoff/mtu_top.toml.

The power grid stage writes one line per bump (net, layer, x, y in um) to
build/mtu_top/bumps.txt. Each bump feeds its M9 strap at three points: at
its centre and 6 um above and below it.
"""

import argparse
import sys
from pathlib import Path

MARKER = "# Static drop, fed at the M9 bump array"
OFFSETS = (-6.0, 0.0, 6.0)

HEADER = """\
# Static drop, fed at the M9 bump array of the power grid: three points on
# the strap under each 16 um bump, 50 um apart along each strap. The lists
# are written by scripts/power_sources.py from the grid stage's bumps.txt.
[power]
mode = "func"
"""


def read_bumps(path):
    bumps = {"VDD": [], "VSS": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in bumps or fields[1] != "M9":
            sys.exit(f"power_sources: {path}:{number}: cannot parse '{line}'")
        bumps[fields[0]].append((float(fields[2]), float(fields[3])))
    for net, points in bumps.items():
        if not points:
            sys.exit(f"power_sources: {path}: no {net} bumps")
    return bumps


def source_list(net, points):
    entries = []
    for x, y in sorted(points):
        for offset in OFFSETS:
            entries.append(f'["M9", {x:8.3f}, {y + offset:8.3f}]')
    lines = [f"sources.{net} = ["]
    for first in range(0, len(entries), 4):
        lines.append("    " + ", ".join(entries[first:first + 4]) + ",")
    lines[-1] = lines[-1].rstrip(",")
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", type=Path)
    parser.add_argument("toml", type=Path)
    parser.add_argument("--check", action="store_true", help="fail if the table differs, write nothing")
    args = parser.parse_args()

    bumps = read_bumps(args.bumps)
    text = args.toml.read_text()
    start = text.find(MARKER)
    if start < 0:
        sys.exit(f"power_sources: {args.toml}: no line starting '{MARKER}'")

    table = HEADER + source_list("VDD", bumps["VDD"]) + "\n" + source_list("VSS", bumps["VSS"])
    if args.check:
        if text[start:] != table:
            sys.exit(f"power_sources: FAIL, the [power] table of {args.toml} does not match {args.bumps}")
        print(f"power_sources: PASS, {args.toml} feeds the {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps of {args.bumps}")
        return
    args.toml.write_text(text[:start] + table)
    print(f"power_sources: {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps written to {args.toml}")


if __name__ == "__main__":
    main()
