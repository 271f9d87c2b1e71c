#!/usr/bin/env python3
# ============================================================================
# handoff.py : collect the hand-off views and their manifest
# ============================================================================

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("views", nargs="+", help="SOURCE or SOURCE=NAME")
args = parser.parse_args()
args.folder.mkdir(parents=True, exist_ok=True)

# Copy
names = []
missing = []
for view in args.views:
    source, _, name = view.partition("=")
    source = Path(source)
    name = name or source.name
    target = args.folder / name
    if source.resolve() != target.resolve():
        if not source.is_file():
            missing.append(f"{source} is missing")
            continue
        shutil.copyfile(source, target)
    names.append(name)

# Manifest
lines = []
for name in names:
    target = args.folder / name
    if not target.is_file():
        missing.append(f"{target} is missing")
        continue
    size = target.stat().st_size
    if size == 0:
        missing.append(f"{target} is empty")
        continue
    digest = hashlib.sha256(target.read_bytes()).hexdigest()
    lines.append(f"{digest}  {size:>11}  {name}")

if missing:
    for line in missing:
        print(f"handoff: {line}", file=sys.stderr)
    print(f"handoff: FAIL, {len(missing)} of {len(args.views)} views missing or empty", file=sys.stderr)
    sys.exit(1)

manifest = args.folder / "manifest.txt"
manifest.write_text("# SHA-256, size in bytes and name of each hand-off view, written by scripts/handoff.py\n"
                    + "\n".join(lines) + "\n")
print(f"handoff: PASS, {len(lines)} views in {args.folder}, listed in {manifest}")
