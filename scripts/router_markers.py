#!/usr/bin/env python3
# =============================================================================
# router_markers.py
# Markers left by the detailed router's last pass
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

PASS_LINE = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
MARKER = re.compile(r"^violation type: (.+)$")
LAYER = re.compile(r"on Layer (\S+)\s*$")


class Unreadable(Exception):
    pass


def last_pass_count(log):
    if not log.is_file():
        raise Unreadable(f"no router log {log}")
    counts = [int(match.group(1)) for match in PASS_LINE.finditer(log.read_text(errors="replace"))]
    if not counts:
        raise Unreadable(f"no pass of the detailed router in {log}")
    return counts[-1], len(counts)


def report_markers(report):
    if not report.is_file():
        raise Unreadable(f"no marker report {report}")
    markers = {}
    kind = None
    for number, line in enumerate(report.read_text(errors="replace").splitlines(), 1):
        match = MARKER.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        match = LAYER.search(line)
        if match and line.strip().startswith("bbox"):
            if kind is None:
                raise Unreadable(f"{report}:{number}: box without a violation type")
            key = f"{kind} {match.group(1)}"
            markers[key] = markers.get(key, 0) + 1
            kind = None
            continue
        if line.strip() and not line.strip().startswith("srcs:"):
            raise Unreadable(f"{report}:{number}: line not read: {line.strip()}")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="log of the last detailed-route session")
    parser.add_argument("report", type=Path, help="its -output_drc report")
    parser.add_argument("json", type=Path)
    args = parser.parse_args()

    try:
        count, passes = last_pass_count(args.log)
        markers = report_markers(args.report)
    except Unreadable as error:
        print(f"router_markers: FAIL, {error}")
        return 1

    total = sum(markers.values())
    result = {"log": str(args.log), "report": str(args.report), "passes": passes,
              "last_pass_violations": count, "report_markers": total, "by_rule": markers}
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(result, indent=2) + "\n")

    for key, number in sorted(markers.items()):
        print(f"FAIL  {key}: {number}")
    ok = count == 0 and total == 0
    print(f"router_markers: {'PASS' if ok else 'FAIL'}, {count} violations after pass {passes}, "
          f"{total} markers in the report")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
