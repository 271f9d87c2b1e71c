#!/usr/bin/env python3
# ============================================================================
# stage.py : rerun a flow stage only when its inputs change
# ============================================================================
"""Usage: stage.py STAMP --in FILE... --out FILE... -- COMMAND...

The stage runs when any output is missing or when the SHA-256 digest of its
inputs differs from the one recorded in STAMP after its last good run.
"""

import hashlib
import subprocess
import sys
from pathlib import Path


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def main(argv):
    stamp = Path(argv[0])
    split = argv.index("--")
    options, command = argv[1:split], argv[split + 1:]
    inputs, outputs, target = [], [], None
    for word in options:
        if word in ("--in", "--out"):
            target = inputs if word == "--in" else outputs
        else:
            target.append(word)

    missing = [path for path in inputs if not Path(path).exists()]
    if missing:
        sys.exit(f"stage: missing input {missing[0]}")

    current = digest(inputs)
    done = all(Path(path).exists() for path in outputs)
    if done and stamp.exists() and stamp.read_text().strip() == current:
        print(f"stage: {stamp.stem} is up to date")
        return 0

    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    for path in outputs:
        if not Path(path).exists():
            sys.exit(f"stage: {stamp.stem} did not write {path}")
    stamp.write_text(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
