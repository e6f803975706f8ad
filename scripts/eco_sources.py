#!/usr/bin/env python3
"""Patched copy of the sources for a change made as an ECO."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "design.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("patches", nargs="+", help="patches for patch -p1, applied in the order given")
    args = parser.parse_args()
    out = Path(args.out)

    # Copy the sources that the patches may change
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)
    print(f"eco_sources: copied {', '.join(COPIED)} to {out}")

    # Apply each patch, failing on any hunk that does not apply exactly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or list(out.rglob("*.rej")):
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")
        print(f"eco_sources: applied {patch}")

    # Point the copy's design description at the patched files
    design = json.loads((out / "design.json").read_text())
    moved = 0

    def relocate(paths):
        nonlocal moved
        placed = []
        for path in paths:
            if (out / path).is_file():
                placed.append(str(out / path))
                moved += 1
            elif Path(path).exists():
                placed.append(path)
            else:
                sys.exit(f"eco_sources: {path} of design.json is in neither the copy nor the project")
        return placed

    design["files"] = relocate(design["files"])
    design["bench"]["files"] = relocate(design["bench"]["files"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {moved} files of {out / 'design.json'} point into the copy")


if __name__ == "__main__":
    main()
