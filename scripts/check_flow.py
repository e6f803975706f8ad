#!/usr/bin/env python3
"""Routed-layout check of foulard_hdm for continuous integration."""

import argparse
import sys
from pathlib import Path

from layout_check import Failures

# Counts that must be zero whatever signoff/pending says
ABSOLUTE = ["illegal_macros", "open_supplies", "unrouted_nets"]

# Counts that signoff/pending may excuse, by its own key
EXCUSABLE = {"router_markers": "route_drc", "antenna_violations": "route_antenna"}


def read_pending(path):
    """Keys of signoff/pending, one 'KEY reason' a line."""
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_counts(path):
    counts = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        counts[name] = int(value)
    return counts


def read_timing(path):
    """Setup and hold slack of each clock group from a stage's timing table."""
    rows = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        words = line.split()
        if len(words) == 6:
            rows[words[0]] = {"setup": float(words[1]), "hold": float(words[4])}
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="report prefix of the routed stage")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    stage = Path(arguments.stage)
    failures = Failures()
    pending = read_pending(Path(arguments.pending))
    print(f"check_flow: {len(pending)} keys in {arguments.pending}")

    checks = Path(f"{stage}.checks.txt")
    timing = Path(f"{stage}.timing.txt")
    for path in (checks, timing):
        if not path.exists():
            print(f"check_flow: FAIL {path} is missing")
            return 1

    print(f"check_flow: reading {checks}")
    counts = read_counts(checks)
    for name in ABSOLUTE + list(EXCUSABLE):
        if name not in counts:
            failures.append(f"{checks} has no count of {name}")
            continue
        value = counts[name]
        print(f"check_flow: {name} {value}")
        if value and name in ABSOLUTE:
            failures.append(f"{name} is {value}")
        elif value and EXCUSABLE.get(name) not in pending:
            failures.append(f"{name} is {value}, and signoff/pending lists no {EXCUSABLE[name]}")

    print(f"check_flow: reading {timing}")
    rows = read_timing(timing)
    if not rows:
        failures.append(f"{timing} holds no slack")
    for group, slack in rows.items():
        for kind, value in slack.items():
            key = f"route_{kind}_{group}"
            print(f"check_flow: {group} {kind} slack {value:.1f} ps")
            if value < 0 and key not in pending:
                failures.append(f"{group} misses {kind} by {-value:.1f} ps, and signoff/pending lists no {key}")

    return failures.verdict("check_flow", shown=len(failures))


if __name__ == "__main__":
    sys.exit(main())
