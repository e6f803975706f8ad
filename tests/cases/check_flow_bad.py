#!/usr/bin/env python3
"""Routed-layout check on spoiled copies of the routed stage's reports."""

import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path("build/foulard_hdm")
GOOD = BUILD / "6_droute"
BAD = BUILD / "check_flow_bad"
RECORD = BUILD / "check_flow_bad.txt"
EXPECTED = [
    "unrouted_nets is 2",
    "router_markers is 5, and signoff/pending lists no route_drc",
    "core_clk misses setup by 12.5 ps, and signoff/pending lists no route_setup_core_clk",
]


def spoil():
    """Leave two nets unrouted, five router markers and a setup miss on core_clk."""
    counts = Path(f"{GOOD}.checks.txt").read_text()
    counts = "\n".join("unrouted_nets 2" if line.startswith("unrouted_nets") else
                       "router_markers 5" if line.startswith("router_markers") else line
                       for line in counts.splitlines())
    Path(f"{BAD}.checks.txt").write_text(counts + "\n")
    lines = Path(f"{GOOD}.timing.txt").read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "core_clk":
            words[1:4] = ["-12.5", "-40.0", "4"]
            lines[index] = " ".join(words)
    Path(f"{BAD}.timing.txt").write_text("\n".join(lines) + "\n")


def main():
    print(f"check_flow_bad: spoiling copies of {GOOD}'s reports")
    spoil()

    print("check_flow_bad: running the routed-layout check on them")
    arguments = ["scripts/check_flow.py", "--stage", str(BAD), "--pending", str(BUILD / "no_pending")]
    return expect_failure("check_flow_bad", arguments, RECORD, EXPECTED)


if __name__ == "__main__":
    sys.exit(main())
