#!/usr/bin/env python3
"""Copy a flat netlist with some output ports made internal wires and without cells that have no pins."""

import re
import sys
from pathlib import Path


def main():
    source, target, *ports = sys.argv[1:]
    text = Path(source).read_text()
    header_end = text.index(";")
    header = text[:header_end]
    for port in ports:
        header, found = re.subn(r",?\s*\b" + re.escape(port) + r"\b(?=\s*[,)])", "", header, count=1)
        if not found:
            raise SystemExit(f"remove_ports: {port} is not a port of {source}")
    header = re.sub(r"\(\s*,", "(", header)
    body = text[header_end:]
    for port in ports:
        body, found = re.subn(r"\boutput(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;", r"wire\1" + port + ";",
                              body, count=1)
        if not found:
            raise SystemExit(f"remove_ports: no output declaration of {port} in {source}")

    # Drop taps, fill and other cells without pins, which no library describes
    body, dropped = re.subn(r"^\s*\w+\s+\S+\s+\(\s*\);\n", "", body, flags=re.M)
    note = f"// Written by tools/eqcheck/remove_ports.py from {source}, with {', '.join(ports)} made internal\n"
    Path(target).write_text(note + header + body)
    print(f"remove_ports: {', '.join(ports)} made internal, {dropped} cells without pins left out, in {target}")


if __name__ == "__main__":
    main()
