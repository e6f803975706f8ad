#!/usr/bin/env python3
"""Deliberate test bug for the scan shift check: swap the scan inputs of two flops in one chain."""

import csv
import re
import sys
from pathlib import Path

CHAIN = 7
POSITIONS = (100, 200)


def instance(text, name):
    """Find a flop's instance in the netlist by its name in the chain table."""
    plain = name.replace("\\", "")
    match = re.search(r"\\" + re.escape(plain) + r" +\((.*?)\);", text, re.S)
    if match is None:
        raise SystemExit(f"scan_shift_bad: no instance {plain} in the netlist")
    return match


def main():
    netlist, chains, out = sys.argv[1:4]
    with open(chains) as handle:
        names = {int(row["position"]): row["name"] for row in csv.DictReader(handle, delimiter="\t")
                 if int(row["chain"]) == CHAIN}
    text = Path(netlist).read_text()

    # Read both scan inputs, then write each into the other flop
    # The flops between the two positions then form a closed loop and the chain comes out 100 flops short.
    nets = []
    for position in POSITIONS:
        pins = instance(text, names[position]).group(1)
        nets.append(re.search(r"\.SI\(([^)]*)\)", pins).group(1))
    for position, net in zip(POSITIONS, reversed(nets)):
        match = instance(text, names[position])
        pins = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(1))
        text = text[:match.start(1)] + pins + text[match.end(1):]

    header = (f"// Written by tests/cases/scan_shift_bad.py from {netlist}, a deliberate test bug: "
              f"chain {CHAIN} has the scan inputs of positions {POSITIONS[0]} and {POSITIONS[1]} swapped\n")
    Path(out).write_text(header + text)
    print(f"scan_shift_bad: chain {CHAIN}, swapped SI of positions {POSITIONS[0]} and {POSITIONS[1]} "
          f"({nets[0]} and {nets[1]}), wrote {out}")


if __name__ == "__main__":
    main()
