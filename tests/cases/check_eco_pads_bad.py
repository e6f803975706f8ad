#!/usr/bin/env python3
"""Shift-mode hold pad check on a spoiled copy of the patched DEF."""

import os
import re
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path(os.environ.get("BAD_CASE_BUILD", "build/foulard_hdm"))
BEFORE = BUILD / "6_droute.def"
GOOD = BUILD / "7_eco.def"
BAD = BUILD / "reports_bad" / "check_eco_pads_bad.def"
RECORD = BUILD / "reports_bad" / "check_eco_pads_bad.txt"


def spoil(text):
    """Hang a functional register's data input on the output net of the first pad as well."""
    nets = text.index("\nNETS ")
    pad = re.compile(r"\( (scan_hold\S*) Y \)").search(text, nets)
    if not pad:
        raise SystemExit("check_eco_pads_bad: no pad in the patched DEF")
    load = re.compile(r"\( (u_merge\.\S+) D \)").search(text, nets)
    if not load:
        raise SystemExit("check_eco_pads_bad: no data input of the merger found")
    text = text[:pad.end()] + f" ( {load.group(1)} D )" + text[pad.end():]
    print(f"check_eco_pads_bad: {load.group(1)}/D hung on the output of {pad.group(1)}")
    return text, pad.group(1)


def main():
    print(f"check_eco_pads_bad: spoiling a copy of {GOOD}")
    text, pad = spoil(GOOD.read_text())
    BAD.parent.mkdir(parents=True, exist_ok=True)
    BAD.write_text(text)

    print("check_eco_pads_bad: running the pad check on it")
    expected = [f"{pad} (", "reaches functional pins"]
    arguments = ["scripts/check_eco_pads.py", "--before", str(BEFORE), "--after", str(BAD)]
    return expect_failure("check_eco_pads_bad", arguments, RECORD, expected)


if __name__ == "__main__":
    sys.exit(main())
