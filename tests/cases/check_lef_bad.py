#!/usr/bin/env python3
"""LEF abstract check on a spoiled copy of the abstract."""

import re
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path("build/foulard_hdm")
GOOD = BUILD / "handoff" / "foulard_hdm.lef"
DEF = BUILD / "final" / "foulard_hdm.def"
BAD = BUILD / "views" / "check_lef_bad.lef"
RECORD = BUILD / "views" / "check_lef_bad.txt"
DROPPED = "fec_valid"


def spoil(text):
    """Draw an M7 obstruction across the first band, from the edge of the stretch west of it into the one east of
    it, and drop one pin."""
    obstructions = text.index("\n  OBS\n")
    layer = re.compile(r"\n    LAYER M7 ;\n((?:     RECT [^\n]*\n)+)").search(text, obstructions)
    if not layer:
        raise SystemExit("check_lef_bad: no M7 obstruction in the abstract to spoil")
    rects = sorted(tuple(float(word) for word in line.split()[1:5]) for line in layer.group(1).splitlines())
    west, east = rects[0], rects[1]
    across = f"     RECT  {west[2] - 1.0:.3f} 100.000 {east[0] + 1.0:.3f} 110.000 ;\n"
    text = text[:layer.end()] + across + text[layer.end():]
    print(f"check_lef_bad: M7 obstruction drawn across x {west[2]:.3f}-{east[0]:.3f}")

    text, dropped = re.subn(rf"\n  PIN {re.escape(DROPPED)}\n.*?\n  END {re.escape(DROPPED)}\n", "\n", text, count=1,
                            flags=re.S)
    if dropped != 1:
        raise SystemExit(f"check_lef_bad: pin {DROPPED} not found in the abstract")
    print(f"check_lef_bad: pin {DROPPED} dropped")
    return text, west[2], east[0]


def main():
    print(f"check_lef_bad: spoiling a copy of {GOOD}")
    text, left, right = spoil(GOOD.read_text())
    BAD.parent.mkdir(parents=True, exist_ok=True)
    BAD.write_text(text)

    print("check_lef_bad: running the LEF check on it")
    expected = [f"pin {DROPPED} of the DEF is missing from the LEF", f"lies in the band {left:.3f}-{right:.3f}"]
    arguments = ["scripts/check_lef.py", "--lef", str(BAD), "--def", str(DEF), "--settings", "flow/settings.tcl"]
    return expect_failure("check_lef_bad", arguments, RECORD, expected)


if __name__ == "__main__":
    sys.exit(main())
