#!/usr/bin/env python3
# =============================================================================
# platform.py
# ASAP7 platform copy without the withdrawn 256x128 macro, with the line-end
# spacing of M2 and M3 that the design rule manual sets
# =============================================================================
#
# The technology LEF gives the router 18 nm from a line end under 25 nm to
# any edge in front of it. The design rule manual (sections 3.12 and 3.18,
# S.2 to S.5) sets 25 nm between an edge over 36 nm and any shorter one, 27
# nm between two edges of 24 to 36 nm, and 31 nm where one of two facing
# edges is shorter than 24 nm and the other is not over 36 nm. The copy adds
# one more line-end rule to each layer: an end shorter than 37 nm keeps 27 nm
# to any edge in front of it and 31 nm to another such end. The router's
# own rules stay as they are, so the copy only adds spacing.

import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
# Line-end rule added to the LEF58_SPACING property of each layer, inside the
# window of the layer's own rules (12.5 nm to the side), so that wires on the
# next track (18 nm to the side) are not in front of an end
LINE_END_RULE = " SPACING 0.027 ENDOFLINE 0.037 WITHIN 0.0125 ENDTOEND 0.031 ;"
LINE_END_LAYERS = ("M2", "M3")

ROOT = Path(__file__).resolve().parent.parent
SOURCE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TARGET = ROOT / "build" / "platform" / "asap7"
STAMP = ROOT / "build" / "platform" / "asap7.stamp"


# -----------------------------------------------------------------------------
# Content hash of the inputs
# -----------------------------------------------------------------------------

def content_hash():
    digest = hashlib.sha256()
    digest.update(Path(__file__).read_bytes())
    for path in sorted(p for p in SOURCE.rglob("*") if p.is_file()):
        digest.update(str(path.relative_to(SOURCE)).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def is_text(path):
    if path.suffix in (".gz", ".gds", ".db"):
        return False
    with open(path, "rb") as handle:
        return b"\0" not in handle.read(8192)


# -----------------------------------------------------------------------------
# Copy and removal
# -----------------------------------------------------------------------------

def build():
    if TARGET.exists():
        shutil.rmtree(TARGET)
    shutil.copytree(SOURCE, TARGET, symlinks=False)

    removed = []
    for path in sorted(TARGET.rglob("*")):
        if path.is_file() and WITHDRAWN in path.name:
            path.unlink()
            removed.append(str(path.relative_to(TARGET)))

    # Lines that name the shape in any other text file are dropped, so a
    # configuration that lists it fails at the missing view instead.
    edited = []
    for path in sorted(TARGET.rglob("*")):
        if not path.is_file() or not is_text(path):
            continue
        text = path.read_text(errors="surrogateescape")
        if WITHDRAWN not in text:
            continue
        kept = [line for line in text.splitlines(keepends=True) if WITHDRAWN not in line]
        path.write_text("".join(kept), errors="surrogateescape")
        edited.append(str(path.relative_to(TARGET)))

    add_line_end_rules(TARGET / TECH_LEF)
    return removed, edited


def add_line_end_rules(path):
    """Adds LINE_END_RULE to the LEF58_SPACING property of each layer in
    LINE_END_LAYERS; fails if a layer or its property is not found once."""
    lines = path.read_text().splitlines(keepends=True)
    layer = None
    added = set()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) >= 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) >= 2 and words[1] == layer:
            layer = None
        if layer in LINE_END_LAYERS and "PROPERTY LEF58_SPACING" in line:
            # The property's text ends at the first line that closes the
            # quoted string with '" ;'.
            for end in range(index, len(lines)):
                if lines[end].rstrip().endswith('" ;'):
                    break
            else:
                raise SystemExit(f"platform.py: unterminated LEF58_SPACING of {layer} in {path}")
            if layer in added:
                raise SystemExit(f"platform.py: two LEF58_SPACING properties on {layer} in {path}")
            closing = lines[end].rstrip()
            lines[end] = closing[: -len('" ;')] + "\n" + LINE_END_RULE + ' " ;\n'
            added.add(layer)
    missing = [name for name in LINE_END_LAYERS if name not in added]
    if missing:
        raise SystemExit(f"platform.py: no LEF58_SPACING on {' '.join(missing)} in {path}")
    path.write_text("".join(lines))


def verify():
    problems = []
    for path in TARGET.rglob("*"):
        if WITHDRAWN in path.name:
            problems.append(f"view left: {path}")
        elif path.is_file() and is_text(path):
            if WITHDRAWN.encode() in path.read_bytes():
                problems.append(f"reference left: {path}")
    if (TARGET / TECH_LEF).read_text().count(LINE_END_RULE) != len(LINE_END_LAYERS):
        problems.append(f"line-end rule not on each of {' '.join(LINE_END_LAYERS)}: {TARGET / TECH_LEF}")
    return problems


def main():
    if not SOURCE.is_dir():
        print(f"platform.py: no platform at {SOURCE}", file=sys.stderr)
        return 1

    wanted = content_hash()
    if STAMP.exists() and TARGET.is_dir() and STAMP.read_text().strip() == wanted:
        print(f"platform.py: {TARGET} is up to date ({wanted[:12]})")
        return 0

    removed, edited = build()
    if not removed:
        print(f"platform.py: no {WITHDRAWN} view found in {SOURCE}", file=sys.stderr)
        return 1
    problems = verify()
    if problems:
        print("\n".join(f"platform.py: {line}" for line in problems), file=sys.stderr)
        return 1

    STAMP.write_text(wanted + "\n")
    for name in removed:
        print(f"platform.py: removed {name}")
    for name in edited:
        print(f"platform.py: dropped references in {name}")
    print(f"platform.py: {TARGET} written ({wanted[:12]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
