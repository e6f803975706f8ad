#!/usr/bin/env python3
"""Floorplan check on a spoiled copy of the placed design."""

import re
import subprocess
import sys
from pathlib import Path

BUILD = Path("build/foulard_hdm")
GOOD = BUILD / "3_place.def"
BAD = BUILD / "check_floorplan_bad.def"
RECORD = BUILD / "check_floorplan_bad.txt"
EXPECTED = [
    "in column A is N, not FN",
    "pin fec_valid is not on the east edge",
    "lies in the band",
    "unit u_merge centres at 20.7",
]


def spoil(text):
    """Turn a column A macro, move an east pin to the west edge, draw M7 over column A, inside its band, and move
    the result merger's registers into the front-end strip."""
    text, turned = re.subn(r"(- g_tile\\\[0\\\]\.u_tile\.u_bank0_lo\.u_macro fakeram7_64x256 .*?\) )FN ;", r"\1N ;", text,
                           count=1)
    text, moved = re.subn(r"(- fec_valid \+ NET fec_valid.*?(?:PLACED|FIXED) \( )\d+ (\d+ \))", r"\g<1>0 \2", text, count=1,
                          flags=re.S)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text, re.M)
    height = int(die.group(2))
    macro = re.search(r"- g_tile\\\[0\\\]\.u_tile\.u_bank0_lo\.u_macro fakeram7_64x256 .*?\( (\d+) \d+ \)", text)
    stripe = f"\n      NEW M7 544 + SHAPE STRIPE ( {int(macro.group(1)) + 16625} 10000 ) ( * {height - 10000} )"
    start = text.index("\nSPECIALNETS")
    routed = re.compile(r"\n\s*\+ ROUTED [^\n]*").search(text, start)
    drawn = 1 if routed else 0
    if routed:
        text = text[:routed.end()] + stripe + text[routed.end():]
    text, merger = re.subn(r"^(    - u_merge\.\S+ \S+ .*?PLACED \( )\d+ ", r"\g<1>20000 ", text, flags=re.M)
    if (turned, moved, drawn) != (1, 1, 1) or not merger:
        raise SystemExit(f"check_floorplan_bad: could not spoil the copy ({turned}, {moved}, {drawn}, {merger})")
    return text


def main():
    print(f"check_floorplan_bad: spoiling a copy of {GOOD}")
    BAD.write_text(spoil(GOOD.read_text()))

    print("check_floorplan_bad: running the floorplan check on it")
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(BAD),
                             "--settings", "flow/settings.tcl", "--chains", str(BUILD / "scan_chains.tsv")],
                            capture_output=True, text=True)
    RECORD.write_text(result.stdout + result.stderr)
    print(result.stdout, end="")

    missing = [message for message in EXPECTED if message not in result.stdout]
    if result.returncode == 0 or missing:
        print(f"check_floorplan_bad: FAIL, exit {result.returncode}, missed {missing}")
        return 1
    print(f"check_floorplan_bad: PASS, the check failed as it must (exit {result.returncode})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
