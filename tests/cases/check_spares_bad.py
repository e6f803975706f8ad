#!/usr/bin/env python3
"""Spare-cell check on a spoiled copy of the final DEF."""

import os
import re
import sys
from pathlib import Path

from spoiled_check import expect_failure

BUILD = Path(os.environ.get("BAD_CASE_BUILD", "build/foulard_hdm"))
GOOD = BUILD / "final" / "foulard_hdm.def"
BAD = BUILD / "reports_bad" / "check_spares_bad.def"
RECORD = BUILD / "reports_bad" / "check_spares_bad.txt"
EDITS = BUILD / "reports_bad" / "check_spares_bad_edits.tsv"
RECORD_EDITS = BUILD / "reports_bad" / "check_spares_bad_edits.txt"
DROPPED = "spare_c03_nand2x1_1"
OPENED = "spare_c05_invx2_0"
UNLISTED = "spare_c07_nand2x1_0"


def spoil(text):
    """Drop one spare gate, and join another's output to the net of a functional register's data input."""
    text, dropped = re.subn(rf"\n\s*- {DROPPED} \S+[^;]*;", "", text, count=1)
    if dropped != 1:
        raise SystemExit(f"check_spares_bad: {DROPPED} not found")
    components = re.search(r"\nCOMPONENTS (\d+) ;", text)
    text = text.replace(components.group(0), f"\nCOMPONENTS {int(components.group(1)) - 1} ;", 1)
    print(f"check_spares_bad: {DROPPED} dropped")

    output = re.search(rf"\( {OPENED} Y \)", text)
    if output:
        raise SystemExit(f"check_spares_bad: {OPENED}/Y is already connected")
    nets = text.index("\nNETS ")
    load = re.compile(r"\( (u_lane\d\.capture_q\S*) D \)").search(text, nets)
    if not load:
        raise SystemExit("check_spares_bad: no capture register's data input found")
    text = text[:load.end()] + f" ( {OPENED} Y )" + text[load.end():]
    print(f"check_spares_bad: {OPENED}/Y joined to the data input of {load.group(1)}")

    # Move a spare input that no edit list names from its tie net onto the same functional net
    text, moved = re.subn(rf" \( {UNLISTED} A \)", "", text, count=1)
    if moved != 1:
        raise SystemExit(f"check_spares_bad: {UNLISTED}/A not found")
    load = re.compile(r"\( (u_lane\d\.capture_q\S*) D \)").search(text, text.index("\nNETS "))
    text = text[:load.end()] + f" ( {UNLISTED} A )" + text[load.end():]
    print(f"check_spares_bad: {UNLISTED}/A moved from its tie net to the net of {load.group(1)}")
    return text


def main():
    print(f"check_spares_bad: spoiling a copy of {GOOD}")
    text = spoil(GOOD.read_text())
    BAD.parent.mkdir(parents=True, exist_ok=True)
    BAD.write_text(text)

    print("check_spares_bad: running the spare-cell check on it")
    expected = ["c03 holds", f"{OPENED}/Y drives", f"{UNLISTED}/A is not tied low"]
    arguments = ["scripts/spares.py", "check", "--def", str(BAD)]
    status = expect_failure("check_spares_bad", arguments, RECORD, expected)

    # Check it again with an edit list that names the joined inverter alone as used
    EDITS.write_text(f"use\t{OPENED}\tc05\tdrives a capture register in this test\n")
    print(f"check_spares_bad: running the check with {EDITS}, which names {OPENED} alone")
    expected = [f"{UNLISTED} is neither tied nor listed as used"]
    arguments += ["--edits", str(EDITS)]
    return expect_failure("check_spares_bad", arguments, RECORD_EDITS, expected) or status


if __name__ == "__main__":
    sys.exit(main())
