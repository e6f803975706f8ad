#!/usr/bin/env python3
"""Deliberate test bug for the equivalence check: turn one inverter of the netlist into a buffer."""

import re
import sys
from pathlib import Path


def main():
    netlist, out = sys.argv[1:3]
    text = Path(netlist).read_text()

    # Take the first inverter that drives an output port, so that the change is seen at the port
    header = text[:text.index(";")]
    ports = set(re.findall(r"[A-Za-z_][\w]*", header))
    for match in re.finditer(r"\bINVx(\d+)_ASAP7_75t_(\w+) +(\S+) +\(\s*\.Y\(([\w]+)(\[\d+\])?\)", text):
        if match.group(4) in ports:
            break
    else:
        raise SystemExit("equiv_synth_bad: no inverter drives an output port")

    size = match.group(1) if match.group(1) in ("2", "3", "4", "5", "8", "10", "12", "16", "24") else "2"
    buffer = f"BUFx{size}_ASAP7_75t_{match.group(2)}"
    text = text[:match.start()] + buffer + text[match.start() + len(match.group(0).split()[0]):]
    header = (f"// Written by tests/cases/equiv_synth_bad.py from {netlist}, a deliberate test bug: "
              f"{match.group(3)} is a buffer, not an inverter\n")
    Path(out).write_text(header + text)
    print(f"equiv_synth_bad: {match.group(3)} driving {match.group(4)}{match.group(5) or ''} is now {buffer}, "
          f"wrote {out}")


if __name__ == "__main__":
    main()
