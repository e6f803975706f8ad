#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

CONTENTS = {
    ".gds": "layout, the cells' layouts and fill merged in",
    ".lef": "abstract: size, pins, obstructions, M7 open in the three bands",
    ".v": "netlist without fillers and taps",
    "_ss.lib": "timing view at SS (0.63 V, 100 C), func mode",
    "_ff.lib": "timing view at FF (0.77 V, 0 C), func mode",
    "_shift_ss.lib": "timing view at SS (0.63 V, 100 C), shift mode",
    "_shift_ff.lib": "timing view at FF (0.77 V, 0 C), shift mode",
    "_ss.spef": "parasitics for SS",
    "_ff.spef": "parasitics for FF, identical to SS (the kit has one rule set)",
    "_func_ss.sdc": "func mode, port delays resolved at SS",
    "_func_ff.sdc": "func mode, port delays resolved at FF",
    "_shift_ss.sdc": "shift mode, port delays resolved at SS",
    "_shift_ff.sdc": "shift mode, port delays resolved at FF",
    "_capture_spread.txt": "capture spread of each lane at SS and FF",
    "_spares.txt": "spare-cell clusters: place, contents and nearest unit",
    "_eco.rst": "metal-only ECO of release 1.2: spares used, changed nets and masks, new paths' timing",
}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def content(name, design):
    for ending, text in CONTENTS.items():
        if name == design + ending:
            return text
    raise SystemExit(f"handoff_manifest: {name} is no hand-off view")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    # Commit and state of the tree
    commit = git("rev-parse", "HEAD")
    changes = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    state = "clean" if not changes else f"not clean, {len(changes)} tracked files changed"
    print(f"handoff_manifest: commit {commit}, tree {state}")

    # Size and hash of every view
    rows = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"handoff_manifest: {path} is missing")
        rows.append((path.name, path.stat().st_size, digest(path), content(path.name, arguments.design)))
        print(f"handoff_manifest: {path.name} {rows[-1][1]} bytes")

    database = Path(arguments.database)
    lines = [
        f"{arguments.design} hand-off views",
        "=" * len(f"{arguments.design} hand-off views"),
        "",
        f"Commit {commit}, tree {state}.",
        f"Run {arguments.run}, from the database {database.name} (sha256 {digest(database)}).",
        "",
        "The SS and FF SPEF hold the same values, because the kit gives one set of extraction rules. Both are kept,",
        "so that each corner reads its own file. Each SDC holds the port delays resolved at its corner, and no file",
        "sources another.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Bytes",
        "     - sha256",
        "     - Content",
    ]
    for name, size, sha, text in rows:
        lines += [f"   * - ``{name}``", f"     - {size}", f"     - ``{sha}``", f"     - {text}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {arguments.out} with {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
