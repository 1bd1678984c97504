#!/usr/bin/env python3
# =============================================================================
# platform.py
# ASAP7 platform copy without the withdrawn 256x128 macro
# =============================================================================

import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"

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

    return removed, edited


def verify():
    problems = []
    for path in TARGET.rglob("*"):
        if WITHDRAWN in path.name:
            problems.append(f"view left: {path}")
        elif path.is_file() and is_text(path):
            if WITHDRAWN.encode() in path.read_bytes():
                problems.append(f"reference left: {path}")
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
